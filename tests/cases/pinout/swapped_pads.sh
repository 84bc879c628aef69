#!/bin/sh
# usage: swapped_pads.sh FINAL_DEF CURRENTS WORK LEF...
# The generator must pass on the layout and stop on a copy with out_clk and out_data exchanged.
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
layout=$1
currents=$2
work=$3
shift 3
if [ ! -f "$layout" ]; then
  echo "FAIL pinout-test: no layout at $layout"
  exit 1
fi
mkdir -p "$work" || exit 1
rm -f "$work"/*.rst "$work/swapped.def"
lefs=""
for lef in "$@"; do
  lefs="$lefs --lef $lef"
done
generate() {
  python3 "$root/scripts/pinout.py" --def "$1" $lefs --sdc "$root/constraints/akikiki.sdc" \
    --interface "$root/doc/interface.rst" --currents "$currents" --run test --rst "$work/$2.rst" > "$work/$2.log" 2>&1
}

# the layout as it is
if ! generate "$layout" original; then
  cat "$work/original.log"
  echo "FAIL pinout-test: the generator fails on the layout itself"
  exit 1
fi

# north pads 9 and 10 exchanged
python3 "$here/swap_pads.py" "$layout" "$work/swapped.def" u_pads/pad_north_09_out_clk u_pads/pad_north_10_out_data || exit 1
generate "$work/swapped.def" swapped
status=$?
cat "$work/swapped.log"
if [ $status -ne 0 ] && grep -q "^FAIL pinout: .*north side, counted from the west, pad 9: out_data where the specification has out_clk, pad 10: out_clk where the specification has out_data" "$work/swapped.log" \
  && [ ! -f "$work/swapped.rst" ]; then
  echo "PASS pinout-test: the swapped pads stop the generator"
  exit 0
fi
echo "FAIL pinout-test: the generator did not stop on the swapped pads"
exit 1
