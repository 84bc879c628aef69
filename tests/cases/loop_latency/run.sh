#!/usr/bin/env bash
# Loop latency of the combining loop at 40 Msps on both polarizations.
# Arguments name replacement sources; each one takes the place of the design
# file with the same name.
set -euo pipefail
cd "$(dirname "$0")/../../.."

work="build/loop_latency"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$work"

sources=$(python3 - "$@" <<'PY'
import json, os, sys
replacements = {os.path.basename(path): path for path in sys.argv[1:]}
files = json.load(open("design.json"))["files"]
print(" ".join(replacements.get(os.path.basename(path), path) for path in files))
PY
)

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-ASSIGNIN -Wno-fatal -Wno-lint -Wno-style \
  --top-module loop_latency_tb -Mdir "$work/obj" \
  $models $sources tests/cases/loop_latency/loop_latency_tb.sv > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; exit 1; }

"$work/obj/Vloop_latency_tb" | tee "$work/run.log"
grep -q "^LOOP LATENCY PASS" "$work/run.log"
