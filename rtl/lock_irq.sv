module lock_irq
  import demod_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           dec_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] dec_err,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           dec_l_used,
  input  logic                           dec_r_used,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           l_agree_valid,
  input  logic                           l_agree,
  input  logic                           l_feeding,
  input  logic                           r_agree_valid,
  input  logic                           r_agree,
  input  logic                           r_feeding,
  output logic [2:0]                     lock,
  input  logic                           capture_done,
  input  logic                           overflow,
  input  logic                           underflow,
  input  logic                           l_clock_lost,
  input  logic                           r_clock_lost,
  input  logic [4:0]                     irq_clear,
  input  logic [4:0]                     irq_mask,
  output logic [4:0]                     irq_status,
  output logic                           irq
);

  // thresholds over a block of 256 decisions
  localparam logic [8:0] POLARIZATION_LOCK = 9'd240;
  localparam logic [8:0] POLARIZATION_UNLOCK = 9'd200;
  localparam logic [8:0] DETECTOR_LOCK = 9'd224;
  localparam logic [8:0] DETECTOR_UNLOCK = 9'd192;
  localparam logic signed [SAMPLE_WIDTH-1:0] ERROR_LIMIT = 256;

  // counts of the open block: 0 LHCP, 1 RHCP, 2 detector
  logic [7:0] block_count;
  logic       block_end;
  logic [2:0] good;
  logic [8:0] count [3];
  logic [8:0] count_next [3];
  logic [1:0] feeding;

  assign block_end = dec_valid && block_count == 8'hFF;
  assign good[0] = l_agree_valid && l_agree;
  assign good[1] = r_agree_valid && r_agree;
  assign good[2] = dec_valid && dec_err < ERROR_LIMIT && dec_err > -ERROR_LIMIT;
  assign feeding = {r_feeding, l_feeding};

  // A polarization's agreement arrives a few cycles after its decision, so
  // the last ones of a block are counted in the next block.
  for (genvar k = 0; k < 3; k++) begin : g_count
    assign count_next[k] = count[k] + {8'h00, good[k] && count[k] != 9'h1FF};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      count[0] <= '0;
      count[1] <= '0;
      count[2] <= '0;
      lock <= '0;
    end else begin
      if (dec_valid) begin
        block_count <= block_count + 8'd1;
      end

      for (int k = 0; k < 3; k++) begin
        count[k] <= block_end ? 9'd0 : count_next[k];
      end

      for (int p = 0; p < 2; p++) begin
        if (!feeding[p]) begin
          lock[p] <= 1'b0;
        end else if (block_end && count_next[p] >= POLARIZATION_LOCK) begin
          lock[p] <= 1'b1;
        end else if (block_end && count_next[p] < POLARIZATION_UNLOCK) begin
          lock[p] <= 1'b0;
        end
      end

      if (feeding == 2'b00) begin
        lock[2] <= 1'b0;
      end else if (block_end && count_next[2] >= DETECTOR_LOCK) begin
        lock[2] <= 1'b1;
      end else if (block_end && count_next[2] < DETECTOR_UNLOCK) begin
        lock[2] <= 1'b0;
      end
    end
  end

  // interrupt events
  logic [2:0] lock_previous;
  logic [1:0] lost_previous;
  logic [4:0] events;
  logic [4:0] status_next;

  assign events[0] = capture_done;
  assign events[1] = overflow;
  assign events[2] = underflow;
  assign events[3] = lock != lock_previous;
  assign events[4] = (l_clock_lost && !lost_previous[0]) || (r_clock_lost && !lost_previous[1]);

  // an event in the cycle of a clear leaves its bit set
  assign status_next = (irq_status & ~irq_clear) | events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_previous <= '0;
      lost_previous <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      lock_previous <= lock;
      lost_previous <= {r_clock_lost, l_clock_lost};
      irq_status <= status_next;
      irq <= (status_next & irq_mask) != 5'b0;
    end
  end

endmodule
