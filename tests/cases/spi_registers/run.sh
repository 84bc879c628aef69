#!/bin/sh
# usage: run.sh [seed]
set -e
here=$(cd "$(dirname "$0")" && pwd)
work=$here/../../../build/tests/spi_registers
mkdir -p "$work"
cd "$work"
"$here/../../../tools/simulate" "$here/files.f" tb_spi_registers "${1:-1}" | tee run.log
grep -q "^PASS spi_registers" run.log
