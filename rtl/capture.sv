module capture
  import demod_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           arm,
  input  logic                           stop,
  input  logic                           l_feeding,
  input  logic                           r_feeding,
  input  logic                           cap_valid,
  input  logic                           cap_l_used,
  input  logic signed [SAMPLE_WIDTH-1:0] cap_l_i,
  input  logic signed [SAMPLE_WIDTH-1:0] cap_l_q,
  input  logic                           cap_r_used,
  input  logic signed [SAMPLE_WIDTH-1:0] cap_r_i,
  input  logic signed [SAMPLE_WIDTH-1:0] cap_r_q,
  input  logic                           rd_req,
  input  logic [9:0]                     rd_addr,
  output logic                           rd_ack,
  output logic [31:0]                    rd_data,
  output logic                           rd_busy,
  output logic                           busy,
  output logic                           l_done,
  output logic                           r_done,
  output logic                           l_short,
  output logic                           r_short,
  output logic [9:0]                     l_words,
  output logic [9:0]                     r_words,
  output logic                           done_event
);

  localparam logic [9:0] FULL = 10'(SRAM_WORDS);

  // parts: index 0 LHCP, 1 RHCP
  logic [1:0] feeding;
  logic [1:0] offered;
  logic [1:0] active;
  logic [1:0] done;
  logic [1:0] short;
  logic [9:0] words [2];
  logic [1:0] write_now;
  logic [1:0] full_now;
  logic       running;

  assign feeding = {r_feeding, l_feeding};
  assign offered = {cap_valid && cap_r_used, cap_valid && cap_l_used};

  for (genvar p = 0; p < 2; p++) begin : g_part
    assign write_now[p] = active[p] && feeding[p] && offered[p];
    assign full_now[p] = words[p] == FULL - 10'd1;
  end

  // Arming restarts both parts, and STOP in the same cycle is overridden.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      done <= '0;
      short <= '0;
      words[0] <= '0;
      words[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (arm) begin
          words[p] <= '0;
          active[p] <= feeding[p];
          done[p] <= !feeding[p];
          short[p] <= !feeding[p];
        end else if (active[p]) begin
          if (write_now[p]) begin
            words[p] <= words[p] + 10'd1;
          end

          if (write_now[p] && full_now[p]) begin
            active[p] <= 1'b0;
            done[p] <= 1'b1;
          end else if (stop || !feeding[p]) begin
            active[p] <= 1'b0;
            done[p] <= 1'b1;
            short[p] <= 1'b1;
          end
        end
      end
    end
  end

  // done event once both parts have ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done_event <= 1'b0;
    end else begin
      done_event <= running && active == 2'b00;
      if (arm) begin
        running <= 1'b1;
      end else if (active == 2'b00) begin
        running <= 1'b0;
      end
    end
  end

  assign busy = active != 2'b00;
  assign l_done = done[0];
  assign r_done = done[1];
  assign l_short = short[0];
  assign r_short = short[1];
  assign l_words = words[0];
  assign r_words = words[1];

  // memory ports
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank_addr [2];
  logic [31:0] bank_wdata [2];
  logic [31:0] bank_rdata [2];
  logic [2:0]  read_stage;
  logic [2:0]  read_rhcp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_addr[0] <= '0;
      bank_addr[1] <= '0;
      bank_wdata[0] <= '0;
      bank_wdata[1] <= '0;
    end else begin
      bank_enable <= '0;
      bank_write <= '0;
      if (rd_req && !busy) begin
        bank_enable[rd_addr[9]] <= 1'b1;
        bank_addr[rd_addr[9]] <= rd_addr[8:0];
      end
      if (write_now[0]) begin
        bank_enable[0] <= 1'b1;
        bank_write[0] <= 1'b1;
        bank_addr[0] <= words[0][8:0];
        bank_wdata[0] <= {{(16 - SAMPLE_WIDTH){cap_l_i[SAMPLE_WIDTH-1]}}, cap_l_i,
                          {(16 - SAMPLE_WIDTH){cap_l_q[SAMPLE_WIDTH-1]}}, cap_l_q};
      end
      if (write_now[1]) begin
        bank_enable[1] <= 1'b1;
        bank_write[1] <= 1'b1;
        bank_addr[1] <= words[1][8:0];
        bank_wdata[1] <= {{(16 - SAMPLE_WIDTH){cap_r_i[SAMPLE_WIDTH-1]}}, cap_r_i,
                          {(16 - SAMPLE_WIDTH){cap_r_q[SAMPLE_WIDTH-1]}}, cap_r_q};
      end
    end
  end

  sram_512x32 u_bank_lhcp (
    .clk   (clk),
    .enable(bank_enable[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_512x32 u_bank_rhcp (
    .clk   (clk),
    .enable(bank_enable[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // read answer
  // The macro access is one cycle after rd_req and its word is on rdata two
  // cycles later, so the answer is registered four cycles after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_rhcp <= '0;
      rd_ack <= 1'b0;
      rd_busy <= 1'b0;
      rd_data <= '0;
    end else begin
      read_stage <= {read_stage[1:0], rd_req && !busy};
      read_rhcp <= {read_rhcp[1:0], rd_addr[9]};
      rd_busy <= rd_req && busy;
      rd_ack <= read_stage[2];
      if (read_stage[2]) begin
        rd_data <= read_rhcp[2] ? bank_rdata[1] : bank_rdata[0];
      end
    end
  end

endmodule
