package demod_pkg;

  // detector size
  parameter int STATES = 4;
  parameter int MEMORY = $clog2(STATES);
  parameter int TRACEBACK = 32;

  // stage widths
  parameter int PAD_WIDTH = 10;
  parameter int AGC_WIDTH = 16;
  parameter int SAMPLE_WIDTH = 12;
  parameter int STAMP_WIDTH = 24;
  parameter int PERIOD_WIDTH = 16;
  parameter int COUNT_WIDTH = 8;
  parameter int PHASE_WIDTH = 24;
  parameter int WEIGHT_WIDTH = 12;
  parameter int CYCLE_WIDTH = 20;

  // tag of a combined interpolant: {l_valid, l_count, r_valid, r_count}
  parameter int TAG_WIDTH = 2 * (COUNT_WIDTH + 1);

  // SRAM geometry
  parameter int SRAM_WORDS = 512;
  parameter int SRAM_ADDR_WIDTH = 9;
  parameter int SRAM_DATA_WIDTH = 32;

  // combiner modes
  parameter logic [1:0] MODE_AUTO = 2'd0;
  parameter logic [1:0] MODE_BOTH = 2'd1;
  parameter logic [1:0] MODE_LHCP = 2'd2;
  parameter logic [1:0] MODE_RHCP = 2'd3;

endpackage
