`timescale 1ns/1ps

module tb_spi_registers;

  localparam real CORE_HALF_NS = 4.255;
  localparam real SCLK_HALF_NS = 20.0;
  localparam real MOSI_DELAY_NS = 8.0;

  logic core_clk = 1'b0;
  logic rst_n;
  logic core_rst_n;
  logic sclk = 1'b0;
  logic csn = 1'b1;
  logic mosi = 1'b0;
  logic miso;
  int errors = 0;

  always #(CORE_HALF_NS) core_clk = !core_clk;

  // chip reset as in the core: released through a synchronizer
  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));

  logic req_valid;
  logic req_write;
  logic [14:0] req_addr;
  logic [31:0] req_wdata;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic [7:0] rsp_status;

  spi_slave u_spi (
    .spi_sclk(sclk), .spi_csn(csn), .spi_mosi(mosi), .spi_miso(miso), .rst_n_pad(rst_n), .test_mode(1'b0),
    .clk(core_clk), .rst_n(core_rst_n), .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_status(rsp_status));

  logic l_soft, r_soft, arm, stop;
  logic [1:0] mode;
  logic [9:0] l_delay, r_delay;
  logic [3:0] phase_kp, phase_ki, timing_kp, timing_ki, gain_shift, agc_shift;
  logic [4:0] irq_clear, irq_mask;
  logic busy, l_done, r_done, l_short, r_short, done_event;
  logic [9:0] l_words, r_words;
  logic rd_req, rd_ack, rd_busy;
  logic [9:0] rd_addr;
  logic [31:0] rd_data;
  logic l_feeding = 1'b1;
  logic r_feeding = 1'b1;
  logic cap_valid = 1'b0;
  logic signed [11:0] cap_l_i = '0, cap_l_q = '0, cap_r_i = '0, cap_r_q = '0;

  register_file u_regs (
    .clk(core_clk), .rst_n(core_rst_n), .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_status(rsp_status),
    .lhcp_soft_reset(l_soft), .rhcp_soft_reset(r_soft), .mode(mode), .lhcp_delay(l_delay), .rhcp_delay(r_delay),
    .phase_kp(phase_kp), .phase_ki(phase_ki), .timing_kp(timing_kp), .timing_ki(timing_ki),
    .gain_shift(gain_shift), .agc_shift(agc_shift), .capture_arm(arm), .capture_stop(stop),
    .irq_clear(irq_clear), .irq_mask(irq_mask), .capture_busy(busy), .capture_l_done(l_done),
    .capture_r_done(r_done), .capture_l_short(l_short), .capture_r_short(r_short),
    .capture_l_words(l_words), .capture_r_words(r_words), .capture_rd_req(rd_req), .capture_rd_addr(rd_addr),
    .capture_rd_ack(rd_ack), .capture_rd_data(rd_data), .capture_rd_busy(rd_busy), .lock(3'b101),
    .lhcp_clock_lost(1'b0), .rhcp_clock_lost(1'b1), .lhcp_feeding(l_feeding), .rhcp_feeding(r_feeding),
    .output_running(1'b1), .output_fill(7'd33), .irq_status(5'b10010), .lhcp_weight(12'h456),
    .rhcp_weight(12'h789), .lhcp_frequency(24'hABCDEF), .rhcp_frequency(24'h123456));

  capture u_capture (
    .clk(core_clk), .rst_n(core_rst_n), .arm(arm), .stop(stop), .l_feeding(l_feeding), .r_feeding(r_feeding),
    .cap_valid(cap_valid), .cap_l_used(1'b1), .cap_l_i(cap_l_i), .cap_l_q(cap_l_q), .cap_r_used(1'b1),
    .cap_r_i(cap_r_i), .cap_r_q(cap_r_q), .rd_req(rd_req), .rd_addr(rd_addr), .rd_ack(rd_ack),
    .rd_data(rd_data), .rd_busy(rd_busy), .busy(busy), .l_done(l_done), .r_done(r_done), .l_short(l_short),
    .r_short(r_short), .l_words(l_words), .r_words(r_words), .done_event(done_event));

  // one paired interpolant every third core cycle, I counting up and Q down
  int tap_count = 0;
  always @(posedge core_clk) begin
    tap_count <= tap_count + 1;
    cap_valid <= tap_count % 3 == 0;
    if (tap_count % 3 == 0) begin
      cap_l_i <= 12'(tap_count / 3);
      cap_l_q <= -12'(tap_count / 3);
      cap_r_i <= 12'(tap_count / 3 + 100);
      cap_r_q <= -12'(tap_count / 3 + 100);
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s at %0t", message, $time);
  endtask

  // the reset pulse can cut a frame after a given number of bits
  int reset_after_bits = -1;

  task automatic frame(input int length, input logic [63:0] out_bits, input int cut_after,
                       output logic [63:0] in_bits);
    in_bits = '0;
    mosi = out_bits[63];
    csn = 1'b0;
    for (int i = 0; i < length && i < cut_after; i++) begin
      #(SCLK_HALF_NS);
      sclk = 1'b1;
      in_bits[63 - i] = miso;
      #(SCLK_HALF_NS);
      sclk = 1'b0;
      if (i == reset_after_bits) begin
        rst_n = 1'b0;
      end
      #(MOSI_DELAY_NS);
      if (i == reset_after_bits) begin
        rst_n = 1'b1;
      end
      if (i < 63) begin
        mosi = out_bits[62 - i];
      end
    end
    #(SCLK_HALF_NS - MOSI_DELAY_NS);
    csn = 1'b1;
    mosi = 1'b0;
    #50;
  endtask

  task automatic write(input logic [14:0] address, input logic [31:0] data, input int cut_after = 64);
    logic [63:0] ignored;
    frame(48, {1'b0, address, data, 16'h0}, cut_after, ignored);
  endtask

  task automatic read(input logic [14:0] address, output logic [31:0] data, output logic [7:0] status,
                      input int cut_after = 64);
    logic [63:0] in_bits;
    frame(64, {1'b1, address, 48'h0}, cut_after, in_bits);
    data = in_bits[39:8];
    status = in_bits[7:0];
    if (in_bits[63:40] != 0)
      fail($sformatf("miso not low before the data of a read of 0x%04h", address));
  endtask

  task automatic expect_read(input logic [14:0] address, input logic [31:0] expected,
                             input logic [7:0] expected_status = 8'h80);
    logic [31:0] data;
    logic [7:0] status;
    read(address, data, status);
    if (data !== expected || status !== expected_status)
      fail($sformatf("read 0x%04h gave 0x%08h status 0x%02h, expected 0x%08h status 0x%02h",
                     address, data, status, expected, expected_status));
  endtask

  // a write request must never reach the core from a cut frame
  int writes_seen = 0;
  always @(posedge core_clk) if (req_valid && req_write) writes_seen++;

  // miso stays low outside a read's data and status
  always @(negedge sclk) if (csn && miso !== 1'b0) fail("miso high with csn high");

  // answer time, from the request toggle to the response toggle
  localparam real ANSWER_LIMIT_NS = 4 * 2 * SCLK_HALF_NS;
  realtime request_at;
  realtime longest_answer = 0;
  always @(u_spi.req_toggle) request_at = $realtime;
  always @(u_spi.rsp_toggle) begin
    if ($realtime - request_at > longest_answer) longest_answer = $realtime - request_at;
    if ($realtime - request_at > ANSWER_LIMIT_NS) fail($sformatf("answer took %0.1f ns", $realtime - request_at));
  end

  logic [31:0] data;
  logic [7:0] status;
  int writes_before;

  initial begin
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;

    // first frame 5 ns after rst_n, csn high throughout the reset
    #5;
    expect_read(15'h0000, 32'h414B4B31);

    // reset values
    expect_read(15'h0001, 32'h0);
    expect_read(15'h0004, 32'h00134D28);
    if ({agc_shift, gain_shift, timing_ki, timing_kp, phase_ki, phase_kp} !== 24'h134D28) fail("LOOP_CONFIG fields after reset");
    expect_read(15'h0009, 32'h0);
    expect_read(15'h0007, 32'h0000_00F5);
    expect_read(15'h0008, 32'h12);
    expect_read(15'h000A, 32'hABCD_0456);
    expect_read(15'h000B, 32'h1234_0789);
    expect_read(15'h000C, 32'd33);
    expect_read(15'h0006, 32'h0);
    expect_read(15'h0005, 32'h0);

    // writes and read-back, read-only and unused addresses
    write(15'h0001, 32'hFFFF_FFF6);
    expect_read(15'h0001, 32'h6);
    if (l_soft !== 1'b0 || r_soft !== 1'b1 || mode !== 2'd1) fail("CONTROL fields");
    write(15'h0002, 32'hFFFF_FFFF);
    expect_read(15'h0002, 32'h3FF);
    write(15'h0003, 32'h0000_0155);
    expect_read(15'h0003, 32'h155);
    write(15'h0004, 32'hFF12_3456);
    expect_read(15'h0004, 32'h0012_3456);
    if (agc_shift !== 4'h1 || gain_shift !== 4'h2 || timing_ki !== 4'h3 || timing_kp !== 4'h4 ||
        phase_ki !== 4'h5 || phase_kp !== 4'h6) fail("LOOP_CONFIG fields");
    write(15'h0009, 32'hFFFF_FFFF);
    expect_read(15'h0009, 32'h1F);
    write(15'h0000, 32'h0);
    expect_read(15'h0000, 32'h414B4B31);
    write(15'h0123, 32'hFFFF_FFFF);
    expect_read(15'h0123, 32'h0);
    expect_read(15'h7FFF, 32'h0);
    write(15'h0001, 32'h0);

    // frames cut by csn
    writes_before = writes_seen;
    write(15'h0002, 32'h0000_0001, 47);
    expect_read(15'h0002, 32'h3FF);
    if (writes_seen != writes_before) fail("write cut at bit 47 reached the core");
    read(15'h0000, data, status, 20);
    expect_read(15'h0000, 32'h414B4B31);

    // rst_n pulsed in a write, in a read header and in read data
    writes_before = writes_seen;
    reset_after_bits = 30;
    write(15'h0001, 32'h0000_0003);
    reset_after_bits = -1;
    if (writes_seen != writes_before) fail("write cut by rst_n reached the core");
    expect_read(15'h0001, 32'h0);
    expect_read(15'h0002, 32'h0);
    reset_after_bits = 10;
    read(15'h0000, data, status);
    reset_after_bits = -1;
    if (data !== 0 || status !== 0) fail($sformatf("read cut in its header gave 0x%08h 0x%02h", data, status));
    reset_after_bits = 30;
    read(15'h0000, data, status);
    reset_after_bits = -1;
    if (data[23:0] !== 0 || status !== 0) fail($sformatf("read cut in its data gave 0x%08h 0x%02h", data, status));
    expect_read(15'h0000, 32'h414B4B31);

    // rst_n alone between frames, the next frame at once
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    expect_read(15'h0004, 32'h00134D28);

    // rst_n with csn low and no clock, then a frame
    csn = 1'b0;
    #40;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    #40;
    csn = 1'b1;
    #50;
    write(15'h0003, 32'h0000_0007);
    expect_read(15'h0003, 32'h7);

    // capture: fill both parts, read back while busy and after
    write(15'h0005, 32'h1);
    read(15'h1000, data, status);
    if (data !== 0 || status !== 8'h40) fail($sformatf("capture read while filling gave 0x%08h 0x%02h", data, status));
    expect_read(15'h0005, 32'h1);
    wait (!busy);
    expect_read(15'h0005, 32'h0000_000C);
    expect_read(15'h0006, 32'h0200_0200);
    begin
      logic [31:0] first_l, first_r;
      read(15'h1000, first_l, status);
      if (status !== 8'h80) fail("capture read status");
      read(15'h1200, first_r, status);
      if (16'(first_r[31:16] - first_l[31:16]) !== 16'd100) fail($sformatf("LHCP 0x%08h and RHCP 0x%08h words", first_l, first_r));
      if (first_l[15:0] !== 16'(-first_l[31:16])) fail($sformatf("LHCP word 0x%08h", first_l));
      read(15'h11FF, data, status);
      if (16'(data[31:16] - first_l[31:16]) !== 16'd511) fail($sformatf("last LHCP word 0x%08h", data));
    end

    // stop ends both parts short
    write(15'h0005, 32'h1);
    #2000;
    write(15'h0005, 32'h2);
    expect_read(15'h0005, 32'h0000_003C);
    read(15'h0006, data, status);
    if (data[9:0] === 0 || data[9:0] >= 512 || data[25:16] !== data[9:0] || $isunknown(data)) fail($sformatf("counts after stop 0x%08h", data));

    if (writes_seen == 0) fail("no write seen");
    $display("longest answer %0.1f ns, limit %0.1f ns", longest_answer, ANSWER_LIMIT_NS);
    if (errors == 0) $display("PASS spi_registers");
    else $display("FAIL spi_registers: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL spi_registers: time-out");
    $finish;
  end

endmodule
