#!/bin/sh
# usage: run.sh [seed]
set -e
here=$(cd "$(dirname "$0")" && pwd)
work=$here/../../../build/tests/bit_output
mkdir -p "$work"
cd "$work"
"$here/../../../tools/simulate" "$here/files.f" tb_bit_output "${1:-1}" | tee run.log
grep -q "^PASS bit_output" run.log
