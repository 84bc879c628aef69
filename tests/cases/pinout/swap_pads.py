#!/usr/bin/env python3
"""Copy of a DEF with two pad cells, and their bond pads, placed where the other one was."""
import re
import sys

source, target, first, second = sys.argv[1:5]
names = {}
for pad in (first, second):
    names[pad.replace("/", "\\/")] = pad
    names["IO_BOND_" + pad.replace("/", "\\/")] = "IO_BOND_" + pad
placement = re.compile(r"^(\s+- (\S+) \S+ \+ FIXED )(\( -?\d+ -?\d+ \) \S+)( ;\s*)$")

# first pass: where each pad is
found = {}
with open(source) as layout:
    for line in layout:
        match = placement.match(line)
        if match and match.group(2) in names:
            found[match.group(2)] = match.group(3)
        if line.startswith("END COMPONENTS"):
            break
if len(found) != 4:
    sys.exit(f"swap_pads: found {sorted(found)} of the 4 instances of {first} and {second}")

partner = {}
for pad_a, pad_b in ((first, second), (second, first)):
    for prefix in ("", "IO_BOND_"):
        partner[prefix + pad_a.replace("/", "\\/")] = found[prefix + pad_b.replace("/", "\\/")]

# second pass: the copy
swapped = 0
with open(source) as layout, open(target, "w") as copy:
    for line in layout:
        match = placement.match(line)
        if match and match.group(2) in partner:
            line = match.group(1) + partner[match.group(2)] + match.group(4)
            swapped += 1
        copy.write(line)
print(f"swap_pads: {swapped} placements exchanged between {first} and {second}")
