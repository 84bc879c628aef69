`timescale 1ns/1ps

module tb_capture;

  logic clk = 1'b0;
  logic rst_n;
  logic arm = 1'b0;
  logic stop = 1'b0;
  logic l_feeding = 1'b1;
  logic r_feeding = 1'b1;
  logic cap_valid = 1'b0;
  logic cap_l_used = 1'b1;
  logic cap_r_used = 1'b1;
  logic signed [11:0] cap_l_i = '0, cap_l_q = '0, cap_r_i = '0, cap_r_q = '0;
  logic rd_req = 1'b0;
  logic [9:0] rd_addr = '0;
  logic rd_ack, rd_busy, busy, l_done, r_done, l_short, r_short, done_event;
  logic [31:0] rd_data;
  logic [9:0] l_words, r_words;
  int errors = 0;
  int done_events = 0;

  always #4.255 clk = !clk;

  capture dut (
    .clk(clk), .rst_n(rst_n), .arm(arm), .stop(stop), .l_feeding(l_feeding), .r_feeding(r_feeding),
    .cap_valid(cap_valid), .cap_l_used(cap_l_used), .cap_l_i(cap_l_i), .cap_l_q(cap_l_q), .cap_r_used(cap_r_used),
    .cap_r_i(cap_r_i), .cap_r_q(cap_r_q), .rd_req(rd_req), .rd_addr(rd_addr), .rd_ack(rd_ack),
    .rd_data(rd_data), .rd_busy(rd_busy), .busy(busy), .l_done(l_done), .r_done(r_done), .l_short(l_short),
    .r_short(r_short), .l_words(l_words), .r_words(r_words), .done_event(done_event));

  // interpolants every third cycle: LHCP I = n, Q = -n; RHCP I = n + 1000 (wrapped to 12 bits), Q = n
  int sequence_number = 0;
  int tap_phase = 0;
  always @(posedge clk) begin
    tap_phase <= (tap_phase + 1) % 3;
    cap_valid <= tap_phase == 0;
    if (tap_phase == 0) begin
      sequence_number <= sequence_number + 1;
      cap_l_i <= 12'(sequence_number);
      cap_l_q <= -12'(sequence_number);
      cap_r_i <= 12'(sequence_number + 1000);
      cap_r_q <= 12'(sequence_number);
    end
  end

  always @(posedge clk) if (done_event) done_events++;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s at %0t", message, $time);
  endtask

  task automatic pulse(ref logic signal_pulse);
    @(negedge clk) signal_pulse = 1'b1;
    @(negedge clk) signal_pulse = 1'b0;
  endtask

  task automatic read_word(input logic [9:0] address, output logic [31:0] word, output logic refused);
    @(negedge clk);
    rd_req = 1'b1;
    rd_addr = address;
    @(negedge clk);
    rd_req = 1'b0;
    refused = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 8; wait_cycles++) begin
      if (rd_ack) begin
        word = rd_data;
        if (wait_cycles != 3) fail($sformatf("read answered after %0d cycles", wait_cycles + 1));
        return;
      end
      if (rd_busy) begin
        refused = 1'b1;
        word = 'x;
        return;
      end
      @(negedge clk);
    end
    fail("read not answered");
  endtask

  task automatic expect_status(input logic e_busy, input logic e_l_done, input logic e_r_done, input logic e_l_short,
                               input logic e_r_short, input string when);
    if ({busy, l_done, r_done, l_short, r_short} !== {e_busy, e_l_done, e_r_done, e_l_short, e_r_short})
      fail($sformatf("%s: busy %b done %b%b short %b%b", when, busy, l_done, r_done, l_short, r_short));
  endtask

  // every stored word of a part must be consecutive and sign-extended
  task automatic check_part(input bit rhcp, input int count);
    logic [31:0] word;
    logic [31:0] first;
    logic refused;
    for (int address = 0; address < count; address += (count > 8 ? count / 8 : 1)) begin
      read_word({rhcp, 9'(address)}, word, refused);
      if (refused) fail("read refused after the capture");
      if (address == 0) first = word;
      if (word[31:28] !== {4{word[27]}} || word[15:12] !== {4{word[11]}})
        fail($sformatf("word 0x%08h not sign-extended", word));
      if (!rhcp && 12'(word[27:16] - first[27:16]) !== 12'(address))
        fail($sformatf("LHCP word %0d is 0x%08h after 0x%08h", address, word, first));
      if (!rhcp && 12'(word[11:0]) !== 12'(-word[27:16]))
        fail($sformatf("LHCP word %0d is 0x%08h", address, word));
      if (rhcp && 12'(word[27:16] - word[11:0]) !== 12'd1000)
        fail($sformatf("RHCP word %0d is 0x%08h", address, word));
    end
  endtask

  logic [31:0] word;
  logic refused;
  int events_before;

  initial begin
    rst_n = 1'b0;
    #50;
    @(negedge clk) rst_n = 1'b1;
    expect_status(0, 0, 0, 0, 0, "after reset");
    if (l_words !== 0 || r_words !== 0) fail("counts after reset");

    // a full capture of both parts
    pulse(arm);
    #1 expect_status(1, 0, 0, 0, 0, "armed");
    read_word(10'h000, word, refused);
    if (!refused) fail("read while filling was performed");
    wait (!busy);
    repeat (3) @(negedge clk);
    expect_status(0, 1, 1, 0, 0, "full capture");
    if (l_words !== 512 || r_words !== 512) fail($sformatf("full counts %0d %0d", l_words, r_words));
    if (done_events != 1) fail($sformatf("%0d done events after a full capture", done_events));
    check_part(0, 512);
    check_part(1, 512);

    // RHCP stops feeding part way: its part ends short, LHCP goes on
    pulse(arm);
    repeat (300) @(negedge clk);
    r_feeding = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (!r_done || !r_short || !busy) fail("RHCP part not ended by feeding");
    wait (!busy);
    repeat (3) @(negedge clk);
    expect_status(0, 1, 1, 0, 1, "RHCP lost in a capture");
    if (l_words !== 512 || r_words < 95 || r_words > 105) fail($sformatf("counts %0d %0d", l_words, r_words));
    if (done_events != 2) fail("done event after a short part");
    check_part(1, int'(r_words));

    // arming with RHCP not feeding ends that part at once with no words
    pulse(arm);
    #1 if (!r_done || !r_short || r_words !== 0 || l_done) fail("part of a polarization not feeding at arming");
    repeat (200) @(negedge clk);

    // arming again restarts from word 0
    r_feeding = 1'b1;
    pulse(arm);
    #1 if (l_words !== 0 || r_words !== 0 || l_done || r_done || !busy) fail("restart");
    repeat (150) @(negedge clk);
    if (done_events != 2) fail("done event at a restart");

    // stop ends both parts short
    pulse(stop);
    @(negedge clk);
    expect_status(0, 1, 1, 1, 1, "stopped");
    if (l_words < 45 || l_words > 55 || r_words !== l_words) fail($sformatf("counts after stop %0d %0d", l_words, r_words));
    repeat (3) @(negedge clk);
    if (done_events != 3) fail("done event after stop");
    check_part(0, int'(l_words));

    // arming with neither part feeding gives done at once
    l_feeding = 1'b0;
    r_feeding = 1'b0;
    pulse(arm);
    #1 expect_status(0, 1, 1, 1, 1, "nothing feeding");
    repeat (3) @(negedge clk);
    if (done_events != 4) fail("done event with nothing feeding");

    // arm and stop together: the arm wins
    l_feeding = 1'b1;
    r_feeding = 1'b1;
    @(negedge clk);
    arm = 1'b1;
    stop = 1'b1;
    @(negedge clk);
    arm = 1'b0;
    stop = 1'b0;
    #1 expect_status(1, 0, 0, 0, 0, "arm with stop");

    // reset in mid-capture
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    #1 expect_status(0, 0, 0, 0, 0, "reset in a capture");
    @(negedge clk) rst_n = 1'b1;

    if (errors == 0) $display("PASS capture");
    else $display("FAIL capture: %0d errors", errors);
    $finish;
  end

  initial begin
    #500_000;
    $display("FAIL capture: time-out");
    $finish;
  end

endmodule
