#!/usr/bin/env python3

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

from layout_reader import Layout, plain_name
from spare_cells import SPARE

CORNERS = {
    "slow": (1.08, 125.0),
    "typ": (1.20, 25.0),
    "fast": (1.32, -40.0),
}
MODES = ("func", "shift", "capture")
SPARE_HEADER = ["instance", "cell", "x_um", "y_um", "orientation", "module"]

# filler datatype 22 of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
FILL_LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
FILL_DATATYPE = 22

SESSION_SECONDS = 900


def parse_args():
    parser = argparse.ArgumentParser(description="read back the hand-off views")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL=FINAL_DEF, blocks first")
    parser.add_argument("--chip", required=True, help="the level that carries seal ring and fill")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--lefs", required=True, help="kit LEF files, technology first")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=kit Liberty files")
    parser.add_argument("--arc-messages", default="",
                        help="message codes of the timer for an output without a timing arc")
    parser.add_argument("--work", required=True, type=Path)
    return parser.parse_args()


class Results:
    def __init__(self):
        self.lines = {}

    def add(self, view, verdict, detail):
        self.lines.setdefault(view, []).append((verdict, detail))

    def verdict(self, view, summary):
        entries = self.lines.get(view, [])
        failures = [detail for verdict, detail in entries if verdict != "PASS"]
        if not entries:
            return f"FAIL {view}: not read"
        if failures:
            return f"FAIL {view}: " + "; ".join(dict.fromkeys(failures))
        return f"PASS {view}: {summary}"


def checksums(folder, results):
    listing = folder / "SHA256SUMS"
    if not listing.is_file():
        results.add("checksums", "FAIL", f"no {listing}")
        return
    listed = {}
    for line in listing.read_text().splitlines():
        match = re.fullmatch(r"([0-9a-f]{64})\s+\*?(\S+)", line.strip())
        if not match:
            results.add("checksums", "FAIL", f"unparsed line '{line}'")
            continue
        listed[match.group(2)] = match.group(1)
    present = {str(path.relative_to(folder)) for path in folder.glob("*/*") if path.is_file()}
    for name in sorted(present - set(listed)):
        results.add("checksums", "FAIL", f"{name} not listed")
    bad = []
    for name, digest in listed.items():
        path = folder / name
        if not path.is_file():
            results.add("checksums", "FAIL", f"{name} missing")
            continue
        sha = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            bad.append(name)
    if bad:
        results.add("checksums", "FAIL", f"{len(bad)} files differ from their sum: {' '.join(bad)}")
    else:
        results.add("checksums", "PASS", "")
    return len(listed)


def read_def(path):
    """Die box in database units, and the count of components per master."""
    layout = Layout(path)
    masters = {}
    for item in layout.components:
        masters[item.master] = masters.get(item.master, 0) + 1
    return layout.units, layout.die, layout.declared, masters


def check_gds(level, gds, def_path, chip, results):
    view = f"{level}/gds"
    if not def_path.is_file():
        results.add(view, "FAIL", f"no final DEF {def_path}")
        return None
    units, die, declared, def_masters = read_def(def_path)
    if units is None or die is None or declared is None:
        results.add(view, "FAIL", f"units, die area or components not found in {def_path}")
        return None
    if sum(def_masters.values()) != declared:
        results.add(view, "FAIL", f"DEF declares {declared} components and lists {sum(def_masters.values())}")
        return None

    layout = kdb.Layout()
    try:
        layout.read(str(gds))
    except Exception as error:  # KLayout raises its own error types for a damaged stream
        results.add(view, "FAIL", f"KLayout stopped: {str(error).splitlines()[0]}")
        return None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        results.add(view, "FAIL", f"top cells {tops}, expected [{level}]")
        return None
    top = layout.top_cell()

    # die box in microns
    def_box = tuple(value / units for value in die)
    box = top.bbox().to_dtype(layout.dbu)
    gds_box = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > 1e-3 for a, b in zip(gds_box, def_box)):
        results.add(view, "FAIL", f"box {gds_box} um against the DEF's die {def_box} um")

    # placed cells: every instance of the top but vias, the seal ring and the TopMetal fill cells
    placed = {}
    seal = []
    fill_cells = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if "sealring" in name.lower():
            seal.append(instance)
            continue
        if name.startswith("TM") and name.endswith("_FILL_CELL"):
            fill_cells += instance.size()
            continue
        placed[name] = placed.get(name, 0) + instance.size()
    count = sum(placed.values())
    if count != declared:
        results.add(view, "FAIL", f"{count} placed cells against the DEF's {declared} components")
    differ = sorted(name for name in set(placed) | set(def_masters) if placed.get(name, 0) != def_masters.get(name, 0))
    if differ:
        results.add(view, "FAIL", "masters whose counts differ from the DEF: "
                    + ", ".join(f"{name} {placed.get(name, 0)} against {def_masters.get(name, 0)}" for name in differ[:5]))
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        results.add(view, "FAIL", f"{len(empty)} placed masters without layout: {' '.join(empty[:5])}")

    detail = (f"top cell {level}, {count:,} placed cells as the DEF's components, "
              f"die {gds_box[2] - gds_box[0]:g} x {gds_box[3] - gds_box[1]:g} um")
    if level == chip:
        if len(seal) != 1:
            results.add(view, "FAIL", f"{len(seal)} seal ring instances")
        else:
            ring = seal[0].bbox().to_dtype(layout.dbu)
            if abs(ring.width() - (gds_box[2] - gds_box[0])) > 1 or abs(ring.height() - (gds_box[3] - gds_box[1])) > 1:
                results.add(view, "FAIL", f"seal ring {ring.width():g} x {ring.height():g} um inside a die of "
                            f"{gds_box[2] - gds_box[0]:g} um")
        shapes = {}
        for name, number in FILL_LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            total = 0
            if index is not None:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    total += 1
                    iterator.next()
            shapes[name] = total
        missing = [name for name, total in shapes.items() if total == 0]
        if missing:
            results.add(view, "FAIL", f"no fill on {' '.join(missing)}")
        detail += (f", seal ring {seal[0].cell.name if seal else 'missing'}, fill shapes "
                   + " ".join(f"{name} {total:,}" for name, total in shapes.items()))
    results.add(view, "PASS", "")
    return detail, def_box


def check_spares(level, path, def_path, results):
    """Every listed spare is in the level's DEF on its master and place, and every spare there is listed."""
    view = f"{level}/spares"
    if not path.is_file():
        results.add(view, "FAIL", f"no {path.name}")
        return None
    if not def_path.is_file():
        results.add(view, "FAIL", f"no final DEF {def_path}")
        return None
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# generated by "):
        results.add(view, "FAIL", "first line names no generator")
        return None
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != SPARE_HEADER:
        results.add(view, "FAIL", f"header {rows[0] if rows else 'missing'}, expected {','.join(SPARE_HEADER)}")
        return None
    layout = Layout(def_path)
    placed = {plain_name(item.name): item for item in layout.components}
    faults = []
    listed = set()
    modules = set()
    for number, row in enumerate(rows[1:], start=3):
        try:
            name, cell, x, y, orient, module = row
            place = (round(float(x) * layout.units), round(float(y) * layout.units))
        except ValueError:
            faults.append(f"line {number} unparsed")
            continue
        listed.add(name)
        modules.add(module)
        leaf = SPARE.fullmatch(name.rsplit("/", 1)[-1])
        item = placed.get(name)
        if not leaf or not name.startswith(module + "_"):
            faults.append(f"{name} is no spare of module {module}")
        elif item is None:
            faults.append(f"{name} not in the DEF")
        elif item.master != cell:
            faults.append(f"{name} listed as {cell}, {item.master} in the DEF")
        elif (item.x, item.y) != place or item.orient != orient:
            faults.append(f"{name} listed at ({x}, {y}) {orient}, at ({item.x / layout.units:.3f}, "
                          f"{item.y / layout.units:.3f}) {item.orient} in the DEF")
    unlisted = sorted(name for name in placed if name.rsplit("/", 1)[-1].startswith("spare_") and name not in listed)
    if unlisted:
        faults.append(f"{len(unlisted)} spares of the DEF not listed: {' '.join(unlisted[:3])}")
    if not listed:
        faults.append("no spare cells listed")
    if faults:
        results.add(view, "FAIL", "; ".join(faults[:4]) + (f"; {len(faults) - 4} more" if len(faults) > 4 else ""))
        return None
    results.add(view, "PASS", "")
    return f"{len(listed)} spare cells in {len(modules)} modules, each on its master and place in the final DEF"


def check_lib_header(level, corner, path, results):
    view = f"{level}/lib_{corner}"
    if not path.is_file():
        results.add(view, "FAIL", f"no {path}")
        return
    with open(path) as stream:
        head = stream.read(4000)
    name = re.search(r"library\s*\(\s*\"?([^\")\s]+)", head)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", head)
    if not (name and voltage and temperature):
        results.add(view, "FAIL", "library name, nom_voltage or nom_temperature not found")
        return
    expected = CORNERS[corner]
    found = (float(voltage.group(1)), float(temperature.group(1)))
    if name.group(1) != f"{level}_{corner}" or found != expected:
        results.add(view, "FAIL", f"library {name.group(1)} at {found[0]:g} V and {found[1]:g} C, "
                    f"expected {level}_{corner} at {expected[0]:g} V and {expected[1]:g} C")


def run_timer(args, environment, log_path, results, view_hint):
    command = [args.timer, "-no_splash", "-threads", "4", "-exit",
               str(Path(__file__).with_name("handoff_views.tcl"))]
    session = dict(os.environ, **environment)
    try:
        completed = subprocess.run(command, env=session, capture_output=True, text=True, timeout=SESSION_SECONDS)
        output = completed.stdout + completed.stderr
    except subprocess.TimeoutExpired:
        results.add(view_hint, "FAIL", f"timer session ran past {SESSION_SECONDS} s ({log_path.name})")
        return ""
    log_path.write_text(output)
    for line in output.splitlines():
        match = re.match(r"VIEW (\S+) (PASS|FAIL) (.*)", line)
        if match:
            results.add(match.group(1), match.group(2), match.group(3))
    if completed.returncode != 0 and "VIEW " not in output:
        results.add(view_hint, "FAIL", f"timer exited {completed.returncode} before any view ({log_path.name})")
    return output


def pin_list(output, key, level, corner=None):
    for line in output.splitlines():
        fields = line.split(" ", 3 if corner else 2)
        if fields[0] == key and fields[1] == level and (corner is None or fields[2] == corner):
            return fields[-1].split()
    return None


def write_wrapper(path, level, ports):
    names = [port.split(":")[0] for port in ports]
    buses = {}
    for name in names:
        base, _, index = name.partition("[")
        buses.setdefault(base, []).append(int(index.rstrip("]")) if index else None)
    declarations = []
    for base, indices in buses.items():
        direction = next(port.split(":")[1] for port in ports if port.split(":")[0].partition("[")[0] == base)
        kind = "output" if direction == "output" else "inout" if direction == "bidirect" else "input"
        width = f"[{max(indices)}:{min(indices)}] " if indices[0] is not None else ""
        declarations.append(f"  {kind} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in buses)
    path.write_text("module handoff_wrapper (" + ", ".join(buses) + ");\n" + "\n".join(declarations)
                    + f"\n  {level} u_view (\n{connections}\n  );\nendmodule\n")


def main():
    args = parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    levels = [entry.split("=", 1) for entry in args.level]
    kit_libs = dict(entry.split("=", 1) for entry in args.libs)
    results = Results()
    summaries = {}

    files = checksums(args.handoff, results)
    summaries["checksums"] = f"{files} files match SHA256SUMS"

    blocks = []
    for level, def_path in levels:
        folder = args.handoff / level
        gds = check_gds(level, folder / f"{level}.gds", Path(def_path), args.chip, results)
        die = None
        if gds:
            summaries[f"{level}/gds"], die = gds
        summaries[f"{level}/spares"] = check_spares(level, folder / f"{level}_spares.csv", Path(def_path), results)

        # netlist, parasitics and constraints at every corner, one mode each session
        outputs = []
        base = {
            "HANDOFF_LEVEL": level, "HANDOFF_FOLDER": str(args.handoff), "HANDOFF_PART": "netlist",
            "HANDOFF_LEFS": args.lefs, "HANDOFF_BLOCKS": " ".join(blocks),
            "HANDOFF_ARC_MESSAGES": args.arc_messages,
        }
        sdcs = [(f"{level}.sdc", mode) for mode in MODES] + [(f"{level}_views.sdc", "func")]
        for corner in CORNERS:
            check_lib_header(level, corner, folder / f"{level}_{corner}.lib", results)
            for sdc, mode in sdcs:
                environment = dict(base, HANDOFF_CORNER=corner, HANDOFF_MODE=mode, HANDOFF_SDC=sdc,
                                   HANDOFF_LIBS=kit_libs[corner])
                log = args.work / f"{level}_{corner}_{Path(sdc).stem}_{mode}.log"
                outputs.append(run_timer(args, environment, log, results, f"{level}/netlist"))
        ports = next((found for found in (pin_list(output, "PORTS", level) for output in outputs) if found), None)
        if ports is None:
            results.add(f"{level}/netlist", "FAIL", "no port list from the timer")
            blocks.append(level)
            continue
        counts = sorted({re.search(r"(\d+) instances linked", line).group(1)
                         for output in outputs for line in output.splitlines()
                         if line.startswith(f"VIEW {level}/netlist PASS")})
        summaries[f"{level}/netlist"] = (f"{'/'.join(counts) or '?'} instances linked with the LEF and Liberty "
                                         f"at {', '.join(CORNERS)}, {len(ports)} ports")
        nets = sorted({re.search(r"of (\d+) nets", line).group(1)
                       for output in outputs for line in output.splitlines()
                       if line.startswith(f"VIEW {level}/spef PASS")})
        summaries[f"{level}/spef"] = f"every driver of {'/'.join(nets) or '?'} nets annotated, no warning"
        clocks = {}
        for output in outputs:
            for match in re.finditer(rf"VIEW {level}/sdc PASS (\S+) in (\S+): (\d+) clocks", output):
                clocks[(match.group(1), match.group(2))] = match.group(3)
        summaries[f"{level}/sdc"] = ("sourced without warning at every corner: "
                                     + ", ".join(f"{sdc} {mode} {count} clocks" for (sdc, mode), count in clocks.items()))
        if len(clocks) != len(sdcs):
            results.add(f"{level}/sdc", "FAIL", f"{len(clocks)} of {len(sdcs)} constraint sessions gave a clock count")

        # the level's own abstract, placed in a wrapper as the next level up would use it
        wrapper = args.work / f"{level}_wrapper.v"
        signal_ports = [port for port in ports if port.split(":")[1] in ("input", "output", "bidirect")]
        write_wrapper(wrapper, level, signal_ports)
        lef_pins = None
        for corner in CORNERS:
            environment = dict(base, HANDOFF_PART="abstract", HANDOFF_CORNER=corner, HANDOFF_MODE="func",
                               HANDOFF_SDC="", HANDOFF_LIBS="", HANDOFF_LEFS=args.lefs.split()[0],
                               HANDOFF_WRAPPER=str(wrapper))
            output = run_timer(args, environment, args.work / f"{level}_{corner}_abstract.log", results,
                               f"{level}/lib_{corner}")
            lib_pins = pin_list(output, "LIBPINS", level, corner)
            if lib_pins is None:
                results.add(f"{level}/lib_{corner}", "FAIL", "no pin list from the timer")
            elif sorted(lib_pins) != sorted(signal_ports):
                results.add(f"{level}/lib_{corner}", "FAIL", "pins differ from the netlist's ports: "
                            + " ".join(sorted(set(lib_pins) ^ set(signal_ports))[:6]))
            else:
                summaries[f"{level}/lib_{corner}"] = (f"library {level}_{corner} at {CORNERS[corner][0]:g} V and "
                                                      f"{CORNERS[corner][1]:g} C, {len(lib_pins)} pins as the netlist, "
                                                      f"linked in a wrapper")
            if lef_pins is None:
                lef_pins = pin_list(output, "LEFPINS", level)
                macro = pin_list(output, "LEFMACRO", level)
        if lef_pins is None or macro is None:
            results.add(f"{level}/lef", "FAIL", "no macro or pin list from the timer")
        else:
            signal = sorted(pin.rsplit(":", 1)[0] for pin in lef_pins if pin.endswith(":signal"))
            supply = sorted(pin.split(":")[0] for pin in lef_pins if pin.endswith((":power", ":ground")))
            if signal != sorted(signal_ports):
                results.add(f"{level}/lef", "FAIL", "signal pins differ from the netlist's ports: "
                            + " ".join(sorted(set(signal) ^ set(signal_ports))[:6]))
            size = (float(macro[1]), float(macro[2]))
            if macro[0] != "BLOCK" or die is None or abs(size[0] - (die[2] - die[0])) > 1e-3 \
                    or abs(size[1] - (die[3] - die[1])) > 1e-3:
                results.add(f"{level}/lef", "FAIL", f"macro {macro[0]} {size[0]:g} x {size[1]:g} um against the die {die}")
            summaries[f"{level}/lef"] = (f"macro {level} {macro[0]} {size[0]:g} x {size[1]:g} um as the die, "
                                         f"{len(signal)} signal pins as the netlist's ports, supply pins {' '.join(supply)}")
        blocks.append(level)

    # one line per view
    views = ["checksums"]
    for level, _ in levels:
        views += [f"{level}/{view}" for view in ("gds", "lef", "lib_slow", "lib_typ", "lib_fast", "netlist", "spef", "sdc",
                                                     "spares")]
    failed = False
    for view in views:
        line = results.verdict(view, summaries.get(view, ""))
        if line.startswith("PASS") and (not summaries.get(view) or "?" in summaries[view]):
            line = f"FAIL {view}: no figure read"
        failed |= line.startswith("FAIL")
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
