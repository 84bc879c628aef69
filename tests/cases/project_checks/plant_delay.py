#!/usr/bin/env python3
"""Copy of a netlist with a delay cell between one sample pad and one of its registers."""
import re
import sys

source, target, port = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

pad = re.search(r"sg13g2_IOPadIn\s+\S+\s*\(\.p2c\(([^)]+)\),\s*\.pad\(" + re.escape(port) + r"\)\)", text)
if not pad:
    sys.exit(f"no input pad for {port} in {source}")
net = pad.group(1).strip()
load = re.compile(r"\.D\(" + re.escape(net) + r"\s*\)")
if not load.search(text):
    sys.exit(f"no register D pin on {net}")
text = load.sub(".D(planted_delay)", text, count=1)
cell = f" wire planted_delay;\n sg13g2_dlygate4sd3_1 planted_hold (.A({net} ),\n    .X(planted_delay));\nendmodule"
text = text[:text.rindex("endmodule")] + cell + text[text.rindex("endmodule") + len("endmodule"):]
with open(target, "w") as handle:
    handle.write(text)
