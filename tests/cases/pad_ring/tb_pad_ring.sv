`timescale 1ns/1ps

module tb_pad_ring;

  // pad-side inputs and core-side outputs, in the order of the port list
  logic [9:0] lhcp_data;
  logic lhcp_clk;
  logic [9:0] rhcp_data;
  logic rhcp_clk;
  logic spi_sclk, spi_csn, spi_mosi, core_clk, rst_n, scan_en, test_mode;
  wire spi_miso, out_clk, out_data, out_irq;
  wire [2:0] out_lock;
  wire [1:0] scan_out;
  wire [9:0] lhcp_data_core, rhcp_data_core;
  wire lhcp_clk_core, rhcp_clk_core, spi_sclk_core, spi_csn_core, spi_mosi_core;
  wire core_clk_core, rst_n_core, scan_en_core, test_mode_core;
  logic spi_miso_core, out_clk_core, out_data_core, out_irq_core;
  logic [2:0] out_lock_core;
  logic [1:0] scan_out_core;
  int errors = 0;

  pad_ring dut (.*);

  logic [28:0] inputs;
  logic [28:0] inputs_seen;
  logic [8:0] outputs;
  logic [8:0] outputs_seen;

  assign {lhcp_data, lhcp_clk, rhcp_data, rhcp_clk, spi_sclk, spi_csn, spi_mosi, core_clk, rst_n, scan_en,
          test_mode} = inputs;
  assign inputs_seen = {lhcp_data_core, lhcp_clk_core, rhcp_data_core, rhcp_clk_core, spi_sclk_core, spi_csn_core,
                        spi_mosi_core, core_clk_core, rst_n_core, scan_en_core, test_mode_core};
  assign {spi_miso_core, out_clk_core, out_data_core, out_lock_core, out_irq_core, scan_out_core} = outputs;
  assign outputs_seen = {spi_miso, out_clk, out_data, out_lock, out_irq, scan_out};

  initial begin
    // walking one and walking zero through every signal pad
    for (int n = 0; n < 29; n++) begin
      inputs = 29'b1 << n;
      outputs = '0;
      #1 if (inputs_seen !== inputs) begin
        errors++;
        $display("ERROR input pad %0d: 0x%08h seen as 0x%08h", n, inputs, inputs_seen);
      end
      inputs = ~(29'b1 << n);
      #1 if (inputs_seen !== inputs) begin
        errors++;
        $display("ERROR input pad %0d: 0x%08h seen as 0x%08h", n, inputs, inputs_seen);
      end
    end
    for (int n = 0; n < 9; n++) begin
      outputs = 9'b1 << n;
      #1 if (outputs_seen !== outputs) begin
        errors++;
        $display("ERROR output pad %0d: 0x%02h seen as 0x%02h", n, outputs, outputs_seen);
      end
      outputs = ~(9'b1 << n);
      #1 if (outputs_seen !== outputs) begin
        errors++;
        $display("ERROR output pad %0d: 0x%02h seen as 0x%02h", n, outputs, outputs_seen);
      end
    end
    if (errors == 0) $display("PASS pad_ring");
    else $display("FAIL pad_ring: %0d errors", errors);
    $finish;
  end

endmodule
