import argparse
import csv
import re
import sys

# Board budgets of the interface chapter, as delays at the pins. An input changes between a and b ns
# after its launching edge. An output must be valid od_max ns before the capturing edge and hold until
# -od_min ns after it. A bound is the longest delay from the pin.
FUNC_BUDGETS = [
    (r"[lr]hcp_data", {"a": 4.0, "b": 8.5, "text": "valid 4 ns either side of each edge"}),
    (r"spi_(mosi|csn)$", {"a": 0.0, "b": 10.0, "text": "driven within 10 ns of spi_sclk falling"}),
    (r"spi_miso$", {"od_max": 25.0, "od_min": 0.0, "text": "valid within 15 ns of spi_sclk falling"}),
    (r"out_data$", {"od_max": 10.0, "od_min": -10.0, "text": "valid 10 ns either side of out_clk rising"}),
    (r"(out_clk|out_lock\[\d\]|out_irq)$", {"od_max": 0.0, "od_min": 0.0,
                                             "text": "within one core period of core_clk"}),
    (r"rst_n$", {"bound": 8.51, "text": "bounded to one core period"}),
]
TEST_BUDGETS = [
    (r".", {"a": 8.0, "b": 12.0, "od_max": 10.0, "od_min": 0.0,
            "text": "inputs 8 to 12 ns after the test clock's rising edge, outputs strobed in the last quarter"}),
]
INTERFACES = [
    ("lhcp", "LHCP samples"),
    ("rhcp", "RHCP samples"),
    ("spi", "SPI"),
    ("output", "Data output"),
    ("status", "Status outputs"),
    ("reset", "Chip reset"),
    ("test", "Test pins"),
]
EDGE = {"rise": "rising", "fall": "falling"}
TOLERANCE = 0.002

# The double data rate sample window must be centred: each side's margin at least WINDOW_SIDE and the
# two sides within WINDOW_SPREAD of each other, at every corner, on both edges and both polarizations.
WINDOW_SIDE = 1.5
WINDOW_SPREAD = 1.0


class Unreadable(Exception):
    pass


def number(row, key):
    value = row.get(key, "")
    try:
        return float(value)
    except ValueError:
        raise Unreadable(f"{row['mode']} {row['corner']} {row['pins']} {row['side']}: {key} is '{value}'")


def budget_of(mode, pins):
    for pattern, budget in FUNC_BUDGETS if mode == "func" else TEST_BUDGETS:
        if re.match(pattern, pins):
            return budget
    raise Unreadable(f"{mode} {pins}: no board budget")


def window(row):
    """Window at the pins, its budget, and the margin between them, with the clock uncertainty
    counted against the chip, so that the margin equals the slack where the constraint is the budget."""
    kind = row["kind"]
    side = row["side"]
    slack = number(row, "slack_ns")
    budget = budget_of(row["mode"], row["pins"])
    if kind == "bound":
        delay = number(row, "bound_ns") - slack
        return delay, budget["bound"], budget["bound"] - delay
    delay = number(row, "external_ns")
    launch = number(row, "launch_ns")
    capture = number(row, "capture_ns")
    if kind == "in" and side == "setup":
        needed = capture - launch - delay - slack
        given = capture - launch - budget["b"]
        return needed, given, given - needed
    if kind == "in":
        needed = launch - capture + delay - slack
        given = launch - capture + budget["a"]
        return needed, given, given - needed
    if kind == "out" and side == "setup":
        latest = capture - launch - delay - slack
        allowed = capture - launch - budget["od_max"]
        return latest, allowed, allowed - latest
    if kind == "out":
        earliest = capture - launch - delay + slack
        allowed = capture - launch - budget["od_min"]
        return earliest, allowed, earliest - allowed
    if kind == "forwarded" and side == "setup":
        before = delay + slack
        return before, budget["od_max"], before - budget["od_max"]
    if kind == "forwarded":
        after = -delay + slack
        return after, -budget["od_min"], after + budget["od_min"]
    raise Unreadable(f"{row['pins']}: kind '{kind}'")


def pin_label(pins):
    """Pin names as literals, and the words beside them as text."""
    parts = []
    for part in pins.split(", "):
        name, _, note = part.partition(" (")
        if re.fullmatch(r"[a-z_]+(\[[0-9:]+\])?", name):
            parts.append(f"``{name}``" + (f" ({note}" if note else ""))
        else:
            parts.append(part)
    return ", ".join(parts)


def literal_pads(pads):
    return ", ".join(re.sub(r"^(\S+) ", r"``\1`` ", pad) for pad in pads.split(", "))


def describe(row, figure, side):
    kind = row["kind"]
    if kind == "out" and row["start"] == row["end"]:
        # a clock that leaves as data starts at its own pin, on an edge of the core clock
        row = dict(row, launch_clock=row["capture_clock"], launch_edge=row["capture_edge"])
    if kind == "bound":
        return f"reaches its last register {figure:.2f} ns after the pin"
    if kind == "in":
        edge = f"the {EDGE[row['capture_edge']]} edge of ``{row['capture_clock']}``"
        return f"{'setup' if side == 'setup' else 'hold'} {figure:.2f} ns at {edge}"
    if kind == "out":
        edge = f"the {EDGE[row['launch_edge']]} edge of ``{row['launch_clock']}``"
        return f"{'valid' if side == 'setup' else 'held'} {figure:.2f} ns after {edge}"
    edge = f"the {EDGE[row['capture_edge']]} edge of ``{row['capture_clock']}``"
    return f"valid {figure:.2f} ns {'before' if side == 'setup' else 'after'} {edge}"


def describe_budget(row, figure, side):
    kind = row["kind"]
    if kind == "bound":
        return f"{figure:.2f} ns at most"
    if kind == "in":
        return f"{'setup' if side == 'setup' else 'hold'} {figure:.2f} ns"
    if kind == "out":
        return f"{'valid by' if side == 'setup' else 'held'} {figure:.2f} ns"
    return f"{figure:.2f} ns {'before' if side == 'setup' else 'after'}"


def read_tables(paths, modes, roles):
    rows = []
    seen = set()
    for path in paths:
        with open(path, newline="") as handle:
            table = list(csv.DictReader(handle, delimiter="\t"))
        if not table:
            raise Unreadable(f"{path}: no rows")
        role = re.search(r"_([a-z]+)\.tsv$", path).group(1)
        for row in table:
            row["role"] = role
            if None in row.values() or None in row:
                raise Unreadable(f"{path}: a line with {len(row)} fields")
        seen.add((table[0]["mode"], role))
        rows.extend(table)
    for mode in modes:
        for role in roles:
            if (mode, role) not in seen:
                raise Unreadable(f"no table for {mode} at the {role} corner")
    return rows


def rst_table(header, lines, widths=None):
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append(f"   :widths: {widths}")
    out.append("")
    for line in [header] + lines:
        for index, cell in enumerate(line):
            out.append(f"   {'*' if index == 0 else ' '} - {cell}" if cell != "" else f"   {'*' if index == 0 else ' '} -")
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--roles", nargs="+", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--doc")
    args = parser.parse_args()

    failures = []
    try:
        rows = read_tables(args.tables, args.modes, args.roles)

        # each pin row and check across corners, keyed by mode group
        entries = {}
        order = []
        for row in rows:
            group = "func" if row["mode"] == "func" else "test"
            key = (row["interface"], group, row["pins"])
            if key not in entries:
                entries[key] = {}
                order.append(key)
            entries[key][(row["mode"], row["role"], row["side"])] = row

        results = []
        for key in order:
            interface, group, pins = key
            modes = [m for m in args.modes if (m == "func") == (group == "func")]
            by_mode = {}
            for mode in modes:
                figures = {}
                for role in args.roles:
                    for side in ("setup", "hold"):
                        row = entries[key].get((mode, role, side))
                        if row is None:
                            raise Unreadable(f"{mode} {role} {pins} {side}: missing")
                        if row["status"] == "none":
                            figures[(role, side)] = None
                            continue
                        slack = number(row, "slack_ns")
                        figure, given, margin = window(row)
                        if abs(margin - slack) > TOLERANCE:
                            failures.append(f"{mode} {role} {pins} {side}: margin {margin:.3f} to the board budget "
                                            f"against slack {slack:.3f} ns, so the constraint is not the budget")
                        if slack < 0:
                            failures.append(f"{mode} {role} {pins} {side}: slack {slack:.3f} ns")
                        figures[(role, side)] = (slack, figure, given, margin, row)
                by_mode[mode] = figures
            results.append((interface, pins, by_mode))
    except (Unreadable, OSError) as error:
        print(f"FAIL chip_timing: {error}")
        return 1

    def summary_key(figures):
        return tuple(None if value is None else (round(value[0], 3), value[4]["start"], value[4]["end"])
                     for _, value in sorted(figures.items()))

    lines = [".. generated by make chip-timing from the timer's tables; edit scripts/chip_timing.py instead", "",
             f"The tables of this section are written by ``make chip-timing``, which read {args.runs}.", ""]

    # worst slack of each interface
    worst_lines = []
    for interface, title in INTERFACES:
        cells = []
        for side in ("setup", "hold"):
            for role in args.roles:
                values = [(figures[(role, side)][0], mode) for i, _, by_mode in results if i == interface
                          for mode, figures in by_mode.items() if figures.get((role, side))]
                cells.append(f"{min(values)[0]:.3f}" if values else "not timed")
        if any(i == interface for i, _, _ in results):
            worst_lines.append([title] + cells)
    lines += ["Worst slack by interface", "~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    lines += rst_table(["interface"] + [f"{side} {role} (ns)" for side in ("setup", "hold") for role in args.roles],
                       worst_lines)

    # sample windows
    window_lines = []
    for interface, pins, by_mode in results:
        if interface not in ("lhcp", "rhcp") or "func" not in by_mode:
            continue
        for role in args.roles:
            setup = by_mode["func"].get((role, "setup"))
            hold = by_mode["func"].get((role, "hold"))
            if setup is None or hold is None:
                failures.append(f"{pins} {role}: no setup or hold margin at the pins")
                continue
            spread = setup[3] - hold[3]
            centred = min(setup[3], hold[3]) >= WINDOW_SIDE and abs(spread) <= WINDOW_SPREAD
            if not centred:
                failures.append(f"{pins} {role}: setup margin {setup[3]:.3f} and hold margin {hold[3]:.3f} ns, "
                                f"at least {WINDOW_SIDE} a side and within {WINDOW_SPREAD} of each other needed")
            window_lines.append([pin_label(pins), role, f"{setup[3]:.3f}", f"{hold[3]:.3f}", f"{spread:.3f}",
                                 "yes" if centred else "no"])
    lines += ["Sample windows", "~~~~~~~~~~~~~~", "",
              f"Each side of every sample window must keep at least {WINDOW_SIDE} ns to the board budget, and the "
              f"two sides may differ by {WINDOW_SPREAD} ns at most.", ""]
    lines += rst_table(["pins", "corner", "setup margin (ns)", "hold margin (ns)", "setup less hold (ns)", "centred"],
                       window_lines)

    for interface, title in INTERFACES:
        mine = [(pins, by_mode) for i, pins, by_mode in results if i == interface]
        if not mine:
            continue
        lines += [title, "~" * len(title), ""]
        slack_lines = []
        path_lines = []
        for pins, by_mode in mine:
            groups = []
            for mode, figures in by_mode.items():
                if groups and summary_key(groups[-1][1]) == summary_key(figures):
                    groups[-1][0].append(mode)
                else:
                    groups.append(([mode], figures))
            for modes, figures in groups:
                label = pin_label(pins)
                mode_text = ", ".join(modes)
                if all(value is None for value in figures.values()):
                    reason = ("held by case analysis" if "scan_en" in pins or "test_mode" in pins
                              else "no timed path, not constrained in this mode")
                    slack_lines.append([label, mode_text, "", "", "", "", reason, "", ""])
                    continue
                cells = []
                for side in ("setup", "hold"):
                    for role in args.roles:
                        value = figures[(role, side)]
                        cells.append("false path" if value is None else f"{value[0]:.3f}")
                window_text = []
                budget_text = []
                margin_text = []
                for side in ("setup", "hold"):
                    present = [(value[3], role, value) for (role, s), value in figures.items() if s == side and value]
                    if not present:
                        continue
                    margin, role, (slack, figure, given, _, row) = min(present, key=lambda item: item[0])
                    window_text.append(f"{describe(row, figure, side)} ({role})")
                    budget_text.append(describe_budget(row, given, side))
                    margin_text.append(f"{margin:.2f}")
                    external = ("bound " + row["bound_ns"] if row["kind"] == "bound"
                                else ("input " if row["kind"] == "in" else "output ") + row["external_ns"])
                    path_lines.append([label, mode_text, f"{side}, {role}", f"``{row['start']}`` to ``{row['end']}``",
                                       literal_pads(row["pads"]), external])
                slack_lines.append([label, mode_text] + cells +
                                   ["; ".join(window_text), "; ".join(budget_text), ", ".join(margin_text)])
        lines += rst_table(["pins", "mode"] + [f"{side} {role} (ns)" for side in ("setup", "hold") for role in args.roles]
                           + ["window at the pins", "board budget", "margin (ns)"], slack_lines)
        lines += rst_table(["pins", "mode", "worst check", "path", "pad cells", "delay at the pins (ns)"], path_lines)

    text = "\n".join(lines).rstrip() + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)

    if args.doc:
        with open(args.doc) as handle:
            document = handle.read()
        start = document.find(".. generated by make chip-timing")
        end = document.find(".. end of generated tables")
        if start < 0 or end < start:
            print(f"FAIL chip_timing: {args.doc} has no generated block to replace")
            return 1
        with open(args.doc, "w") as handle:
            handle.write(document[:start] + text + "\n" + document[end:])

    if failures:
        for message in failures:
            print(f"FAIL chip_timing: {message}")
        return 1
    print(f"PASS chip_timing: {len(results)} pin rows in {len(args.tables)} tables, every slack and margin at least 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
