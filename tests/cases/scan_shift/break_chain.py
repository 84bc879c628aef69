"""Copy a netlist with one register cut out of chain 0 and an inverter put into chain 1."""
import re
import sys

netlist_path, chains_path, output_path = sys.argv[1:4]
text = open(netlist_path).read()

instance_pattern = re.compile(r"(sg13g2_sdfrbp\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")

registers = {}
for match in instance_pattern.finditer(text):
    pins = dict((pin, net.strip()) for pin, net in pin_pattern.findall(match.group(3)))
    registers[match.group(2).lstrip("\\")] = (match, pins)
next_of = {pins["Q"]: name for name, (_, pins) in registers.items() if "Q" in pins}
scan_of = {}
for name, (_, pins) in registers.items():
    scan_of.setdefault(pins.get("SCD"), []).append(name)

heads = {}
for line in open(chains_path):
    fields = line.split()
    if fields[:1] == ["chain"]:
        heads[int(fields[1])] = fields[fields.index("head") + 1]


def direct_successor(name):
    """The register whose scan input is this register's own output net, with no buffer between."""
    followers = scan_of.get(registers[name][1]["Q"], [])
    return followers[0] if len(followers) == 1 else None


def walk(head):
    """Registers of a chain from its head, as far as each link is a bare net."""
    name = head
    while name is not None:
        yield name
        name = direct_successor(name)


edits = {}

# chain 0 loses a register: its follower takes the scan input that the register had
for name in walk(heads[0]):
    follower = direct_successor(name)
    if follower is not None:
        edits[follower] = registers[name][1]["SCD"]
        print(f"chain 0: {name} cut out, {follower} takes {registers[name][1]['SCD']}")
        break

# chain 1 gets an inverter ahead of a register's scan input
for name in list(walk(heads[1]))[1:]:
    edits[name] = "planted_flip"
    flip_input = registers[name][1]["SCD"]
    print(f"chain 1: {name} takes its scan input through an inverter")
    break

if len(edits) != 2:
    sys.exit("no register to plant the faults on")

pieces = []
position = 0
for name, net in sorted(edits.items(), key=lambda item: registers[item[0]][0].start()):
    match = registers[name][0]
    body = re.sub(r"\.SCD\([^()]*\)", f".SCD({net})", match.group(0))
    pieces.append(text[position:match.start()])
    pieces.append(body)
    position = match.end()
pieces.append(text[position:])
text = "".join(pieces)
text = text.replace("endmodule", f" wire planted_flip;\n sg13g2_inv_1 planted_inverter (.A({flip_input}), .Y(planted_flip));\nendmodule", 1)
open(output_path, "w").write(text)
