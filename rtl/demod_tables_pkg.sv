// placeholder until model/gen_tables.py writes this file
package demod_tables_pkg;

  import demod_pkg::*;

  parameter int NDA_SIGN = 1;
  parameter int DD_SIGN = 1;
  parameter int EARLY_INDEX = MEMORY - 1;

  function automatic int trellis_ref0(input int pattern);
    return pattern[EARLY_INDEX + 1] ? 512 : -512;
  endfunction

  function automatic int trellis_ref1(input int pattern);
    return 0;
  endfunction

  function automatic int trellis_energy(input int pattern);
    return 131072;
  endfunction

  function automatic int sine_table(input int index);
    return 0;
  endfunction

endpackage
