#!/bin/sh
# usage: netlist.sh TOP_NETLIST TRELLIS_NETLIST WORK
# LOOP_STAGES=N runs on a copy of the top netlist with N more registers on the trellis decision outputs
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "LOOP LATENCY FAIL: $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: netlist.sh TOP_NETLIST TRELLIS_NETLIST WORK"
for file in "$1" "$2"; do
  test -s "$file" || fail "$file is missing"
done
top=$(readlink -f "$1")
trellis=$(readlink -f "$2")
work=$3

grep -q '^module akikiki ' "$top" || fail "$top defines no module akikiki"
grep -q '^ *trellis \\u_core/u_trellis ' "$top" || fail "$top holds no trellis instance u_core/u_trellis"
grep -q '^module trellis ' "$trellis" || fail "$trellis defines no module trellis"

mkdir -p "$work" || fail "cannot make $work"
cd "$work" || fail "cannot enter $work"
rm -f run.log akikiki_lengthened.v

stages=${LOOP_STAGES:-0}
case $stages in
  '' | *[!0-9]*) fail "LOOP_STAGES must be a whole number, not $stages" ;;
esac
if [ "$stages" -gt 0 ]; then
  python3 "$here/lengthen.py" "$top" akikiki_lengthened.v "$stages" || fail "no lengthened copy of $top"
  top=$(pwd)/akikiki_lengthened.v
fi

python3 "$here/resolve_probes.py" "$here/loop_latency_netlist_tb.sv" loop_latency_netlist_tb.sv "$top" "$trellis" \
  || fail "the bench's probes are not registers of these netlists"

{
  echo "+define+FUNCTIONAL"
  echo "-v $cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_io/verilog/sg13g2_io.v"
  echo "-v $cells/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "-v $cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$trellis"
  echo "$top"
  echo "$(pwd)/loop_latency_netlist_tb.sv"
} > files.f

"$root/tools/simulate_netlist" files.f loop_latency_netlist_tb > run.log 2>&1
status=$?
grep -v 'has no time unit' run.log | grep -v '^LOOP LATENCY \(PASS\|FAIL\)$' | tail -40

[ "$status" -eq 0 ] || fail "the simulator stopped with status $status (run.log)"
verdict=$(grep -c '^LOOP LATENCY \(PASS\|FAIL\)$' run.log)
[ "$verdict" -eq 1 ] || fail "no single verdict in run.log"
grep -q '^LOOP LATENCY PASS$' run.log || fail "latency above the limit or not measured"
echo "LOOP LATENCY PASS"
