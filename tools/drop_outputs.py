"""Copy a netlist without some of its outputs, which become plain wires, for an equivalence job
whose reference leaves them out too."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) != len(names) - len(ports):
    sys.exit(f"{source}: not every one of {ports} is a port")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
for port in ports:
    text, count = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(text)
