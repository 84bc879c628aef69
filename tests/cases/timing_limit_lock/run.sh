#!/bin/sh
# bad inputs of the timing limit part of test=exact, each with the check that it must make fail
set -u
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/timing_limit_lock
top_work=build/timing_limit_lock
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
failed=0

# NAME PATCH EXPECTED WHAT: PATCH applies to a copy of rtl/ and tb/, and the run must print EXPECTED
bad_input() {
  name=$1
  work=$top_work/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl tb "$work/"
  if ! patch -s --fuzz=0 -d "$work" -p1 < "$case_dir/$2"; then
    echo "FAIL $name: $2 does not apply"
    failed=1
    return
  fi

  # sources in the order of design.json, from the patched copies
  files=$(python3 - "$work" <<'PY'
import json, sys
design = json.load(open("design.json"))
print(" ".join(f"{sys.argv[1]}/{path}" for path in design["files"] + design["bench"]["files"]))
PY
  ) || { echo "FAIL $name: design.json not read"; failed=1; return; }

  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --x-initial unique --x-assign unique --top-module akikiki_tb -Mdir "$work/obj" -I"$work/tb" -I"$work/rtl" \
      $models $files > "$work/build.log" 2>&1; then
    tail -30 "$work/build.log"
    echo "FAIL $name: the bench did not build"
    failed=1
    return
  fi

  "$work/obj/Vakikiki_tb" +verilator+seed+1 +test=exact +period_ns=8.51 > "$work/run.log" 2>&1
  grep '^ERROR' "$work/run.log" | head -20
  if grep -q "$3" "$work/run.log" && grep -q '^BENCH FAIL' "$work/run.log"; then
    echo "PASS $name: $4 fails"
  else
    tail -20 "$work/run.log"
    echo "FAIL $name: $4 did not fail"
    failed=1
  fi
}

# timing loop output frozen once the integrator has touched its lower limit
bad_input held_adj held_adj.patch \
  '^ERROR timing limit: [0-9]* bit errors, [0-9]* resyncs, -\{0,1\}[0-9]* bits lost' \
  "the bit check of the window from 2,000 symbols after the reset gains"

# Zero samples from the reset gains on, after which the detector lock must fall. The bench is
# patched because no fault of the RTL was found that reaches this check: faults of the timing loop
# leave every flag high on the noiseless link of the part, and a flag that stays low from reset
# makes the symmetry part wait out its time-outs, so the watchdog ends the run first.
bad_input zero_input zero_input.patch \
  '^ERROR timing limit: lock flags [01]\{3\} 2,000 symbols after the reset gains' \
  "the lock flag check 2,000 symbols after the reset gains"

exit $failed
