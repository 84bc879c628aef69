#!/bin/sh
# usage: run.sh [seed]
set -e
here=$(cd "$(dirname "$0")" && pwd)
work=$here/../../../build/tests/lock_irq
mkdir -p "$work"
cd "$work"
"$here/../../../tools/simulate" "$here/files.f" tb_lock_irq "${1:-1}" | tee run.log
grep -q "^PASS lock_irq" run.log
