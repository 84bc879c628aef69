#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module tb_trellis -Mdir build/trellis_unit -o sim rtl/demod_pkg.sv rtl/demod_tables_pkg.sv rtl/trellis_branch.sv rtl/trellis_acs.sv rtl/trellis_best.sv rtl/trellis_survivor.sv rtl/trellis.sv tests/cases/trellis_unit/tb_trellis.sv
build/trellis_unit/sim "$@"
