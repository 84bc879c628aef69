#!/bin/sh
# usage: run.sh [seed]
set -e
here=$(cd "$(dirname "$0")" && pwd)
work=$here/../../../build/tests/clock_reset
mkdir -p "$work"
cd "$work"
"$here/../../../tools/simulate" "$here/files.f" tb_clock_reset "${1:-1}" | tee run.log
grep -q "^PASS clock_reset" run.log
