#!/bin/sh
# usage: run.sh [seed]
set -e
here=$(cd "$(dirname "$0")" && pwd)
work=$here/../../../build/tests/capture
mkdir -p "$work"
cd "$work"
"$here/../../../tools/simulate" "$here/files.f" tb_capture "${1:-1}" | tee run.log
grep -q "^PASS capture" run.log
