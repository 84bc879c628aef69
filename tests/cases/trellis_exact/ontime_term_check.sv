`ifndef TERM_BIT
`define TERM_BIT 3
`endif

module ontime_term_check (
  input logic        rst_n,
  input logic        held,
  input logic        take_mid,
  input logic [22:0] term
);

  // an on-time term is held whenever a mid interpolant reads it
  always_comb begin
    if (rst_n && held) assert (term[`TERM_BIT]);
    if (rst_n && take_mid) assert (held && term[`TERM_BIT]);
  end

endmodule

bind trellis_branch ontime_term_check u_ontime_term_check (
  .rst_n    (rst_n),
  .held     (ontime_held),
  .take_mid (take_mid),
  .term     (ontime_term[3])
);
