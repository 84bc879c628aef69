#!/bin/sh
# usage: run.sh [seed]
set -e
here=$(cd "$(dirname "$0")" && pwd)
work=$here/../../../build/tests/pad_ring
mkdir -p "$work"
cd "$work"
"$here/../../../tools/simulate" "$here/files.f" tb_pad_ring "${1:-1}" | tee run.log
grep -q "^PASS pad_ring" run.log
