module sample_capture
  import demod_pkg::*;
(
  input  logic                 sample_clk,
  input  logic                 sample_rst_n,
  input  logic [PAD_WIDTH-1:0] data_in,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pop_ready,
  output logic                 word_valid,
  output logic [PAD_WIDTH-1:0] word_i,
  output logic [PAD_WIDTH-1:0] word_q
);

  logic [PAD_WIDTH-1:0] in_phase;
  logic                 in_phase_taken;
  logic [PAD_WIDTH-1:0] quadrature;
  logic                 pair_taken;

  // I on the rising edge
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      in_phase <= '0;
      in_phase_taken <= 1'b0;
    end else begin
      in_phase <= data_in;
      in_phase_taken <= 1'b1;
    end
  end

  // Q on the falling edge
  always_ff @(negedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      quadrature <= '0;
      pair_taken <= 1'b0;
    end else begin
      quadrature <= data_in;
      pair_taken <= in_phase_taken;
    end
  end

  // the pair enters the FIFO on the next rising edge
  async_fifo #(
    .WIDTH (2 * PAD_WIDTH)
  ) u_fifo (
    .write_clk   (sample_clk),
    .write_rst_n (sample_rst_n),
    .write_valid (pair_taken),
    .write_data  ({in_phase, quadrature}),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_ready  (pop_ready),
    .read_valid  (word_valid),
    .read_data   ({word_i, word_q})
  );

endmodule
