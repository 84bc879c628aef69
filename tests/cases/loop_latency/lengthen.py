# usage: lengthen.py TOP_NETLIST OUTPUT STAGES
# adds STAGES registers on every decision output of u_core/u_trellis in a copy of the top netlist
import re
import sys

source, output, stages = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()

instances = list(re.finditer(r"^ *trellis \\u_core/u_trellis +\((.*?)\);\n", text, re.S | re.M))
if len(instances) != 1:
    sys.exit(f"{source}: {len(instances)} instances of u_core/u_trellis")
instance = instances[0]
pins = dict(re.findall(r"\.(\w+)\((\{[^}]*\}|[^)]*)\)", instance.group(1)))
clock = pins["core_clk"].strip()

wires = []
cells = []
connections = instance.group(0)
for pin in ("dec_valid", "dec_bit", "dec_parity", "dec_err", "dec_tag"):
    nets = [net.strip() for net in pins[pin].strip().strip("{}").split(",")]
    if not all(nets):
        sys.exit(f"{source}: pin {pin} of u_core/u_trellis is not connected")
    early = []
    for position, net in enumerate(nets):
        bit = len(nets) - 1 - position
        names = [f"loop_stage_{pin}_{bit}_{stage}" for stage in range(stages)]
        wires += names
        chain = names + [net + (" " if net.startswith("\\") else "")]
        for stage in range(stages):
            cells.append(f" sg13g2_dfrbpq_1 loop_stage_{pin}_{bit}_reg_{stage} (.Q({chain[stage + 1]}),\n"
                         f"    .CLK({clock}),\n    .RESET_B(1'b1),\n    .D({chain[stage]}));\n")
        early.append(names[0])
    joined = early[0] if len(early) == 1 else "{" + ",\n    ".join(early) + "}"
    connections = connections.replace(f".{pin}({pins[pin]})", f".{pin}({joined})", 1)

added = "".join(f" wire {name};\n" for name in wires) + "".join(cells)
text = text[:instance.start()] + added + connections + text[instance.end():]
open(output, "w").write(text)
print(f"{len(cells)} registers added on {len(cells) // stages} decision nets of u_core/u_trellis")
