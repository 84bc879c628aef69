#!/bin/sh
# usage: shift.sh LEVEL NETLIST CHAINS WORK [TRELLIS_NETLIST] [SEED]
# CHAINS is the chain report of the stitch; TRELLIS_NETLIST is needed at the top
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
level=$1
netlist=$(readlink -f "$2")
chains=$(readlink -f "$3")
work=$4
trellis=${5:+$(readlink -f "$5")}
seed=${6:-1}
cells=${PDK_ROOT}/ihp-sg13g2/libs.ref

for file in "$netlist" "$chains" ${trellis:+"$trellis"}; do
  test -s "$file" || { echo "FAIL scan_shift $level: $file is missing"; exit 1; }
done

# shift cycles of each chain: a falling-edge register at the head takes its bit in the cycle that
# drives it, so such a chain delivers its bit one cycle before its length
cycles() {
  awk -v chain="$1" '$1 == "chain" && $2 == chain && $3 == "length" {print $4 - ($6 > 0 ? 1 : 0); found = 1}
    END {if (!found) exit 1}' "$chains"
}
chain0=$(cycles 0) || { echo "FAIL scan_shift $level: no chain 0 in $chains"; exit 1; }
chain1=$(cycles 1) || { echo "FAIL scan_shift $level: no chain 1 in $chains"; exit 1; }

# the chains must hold every scan register of the netlists
registers=$(cat "$netlist" ${trellis:+"$trellis"} | grep -c '^ *sg13g2_sdfrbp')
listed=$(awk '$1 == "chain" {sum += $4} END {print sum}' "$chains")
if [ "$registers" -ne "$listed" ]; then
  echo "FAIL scan_shift $level: the chains list $listed cells and the netlists hold $registers scan registers"
  exit 1
fi

# both ends of the tester's drive window
mkdir -p "$work"
work=$(cd "$work" && pwd)
status=0
for drive in 8 12; do
  mkdir -p "$work/drive_${drive}ns"
  cd "$work/drive_${drive}ns"
  {
    echo "+define+FUNCTIONAL"
    echo "-v $cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    if [ "$level" = akikiki ]; then
      echo "-v $cells/sg13g2_io/verilog/sg13g2_io.v"
      echo "-v $cells/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
      echo "-v $cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
      echo "-v $here/bondpad_70x70.sv"
      echo "$trellis"
    fi
    echo "$netlist"
    echo "$here/scan_chain_check.sv"
    echo "$here/tb_scan_$level.sv"
    echo "-G CHAIN0=$chain0"
    echo "-G CHAIN1=$chain1"
    echo "-G DRIVE=$drive"
  } > files.f
  "$root/tools/simulate_netlist" files.f "tb_scan_$level" "$seed" > run.log 2>&1 || true
  grep -v 'has no time unit' run.log | tail -20
  grep -q "^PASS scan_shift $level at $drive ns" run.log || status=1
done
exit $status
