"""Write a copy of the netlist bench whose register probes carry the cell suffixes of the given netlists.

Synthesis names a register after its signal and its cell kind (name$_DFF_PN0_), and the kind follows
the reset's polarity, so the bench names each probe by its signal and this script finds the kind.
"""
import re
import sys

bench, output, *netlists = sys.argv[1:]
names = set()
for netlist in netlists:
    names.update(re.findall(r'\\(\S+\$_[A-Z0-9_]+) ', open(netlist).read()))
by_signal = {}
for name in names:
    by_signal.setdefault(name[:name.rindex('$_') + 2], []).append(name)

missing = []


def resolve(match):
    signal = match.group(1)
    found = by_signal.get(signal, [])
    if len(found) != 1:
        missing.append(f'{signal} ({len(found)} registers)')
        return match.group(0)
    return '\\' + found[0] + ' '


text = re.sub(r'\\(\S+?\$_)[A-Z0-9_]+ ', resolve, open(bench).read())
if missing:
    sys.exit('no single register for ' + ', '.join(sorted(set(missing))[:5]))
open(output, 'w').write(text)
