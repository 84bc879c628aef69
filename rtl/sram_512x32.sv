module sram_512x32
  import demod_pkg::*;
(
  input  logic                       clk,
  input  logic                       enable,
  input  logic                       write,
  input  logic [SRAM_ADDR_WIDTH-1:0] addr,
  input  logic [SRAM_DATA_WIDTH-1:0] wdata,
  output logic [SRAM_DATA_WIDTH-1:0] rdata
);

  logic [SRAM_DATA_WIDTH-1:0] macro_data;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({SRAM_DATA_WIDTH{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({SRAM_ADDR_WIDTH{1'b0}}),
    .A_BIST_DIN  ({SRAM_DATA_WIDTH{1'b0}}),
    .A_BIST_BM   ({SRAM_DATA_WIDTH{1'b0}})
  );

  // read data registered beside the macro, whose clock-to-output takes most of a cycle
  always_ff @(posedge clk) begin
    rdata <= macro_data;
  end

endmodule
