#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."

# bit 0 of the term is always 0, so an argument of 0 must fail
bit=${1:-3}

mkdir -p build/trellis_exact
yosys -q -l build/trellis_exact/ontime_term_proof.log -p "
  read_slang -D TERM_BIT=$bit rtl/demod_pkg.sv rtl/demod_tables_pkg.sv rtl/trellis_branch.sv tests/cases/trellis_exact/ontime_term_check.sv --top trellis_branch
  hierarchy -top trellis_branch
  proc
  flatten
  chformal -lower
  async2sync
  opt_clean
  sat -tempinduct -prove-asserts -set-init-zero -verify"
echo "bit $bit of the on-time term of pattern 3 holds at 1 wherever it is read"
