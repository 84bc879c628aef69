#!/bin/sh
# usage: run.sh [seed]
set -e
here=$(cd "$(dirname "$0")" && pwd)
work=$here/../../../build/tests/align_delay
mkdir -p "$work"
cd "$work"
python3 "$here/stimulus.py" "${1:-1}"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -F "$here/files.f" --top-module tb_align_delay -Mdir obj -o tb > build.log 2>&1
./obj/tb | tee run.log
grep -q "^PASS align_delay" run.log
