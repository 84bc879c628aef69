`timescale 1ns/1ps

module scan_chain_check #(
  parameter int CYCLES = 1,
  parameter int BITS = 512,
  parameter int DRIVE = 10,
  parameter int STROBE = 35,
  parameter string NAME = "chain"
) (
  input  logic clk,
  input  logic run,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors,
  output int   captured
);

  logic pattern [BITS];
  logic seen [CYCLES + BITS];

  task automatic shift_pattern(input string pass, input logic fill);
    int found;
    int lost;
    for (int index = 0; index < BITS; index++) begin
      pattern[index] = 1'($urandom);
    end

    // bit k goes in during cycle k and is read at the end of cycle k + CYCLES
    for (int cycle = 0; cycle < CYCLES + BITS; cycle++) begin
      @(posedge clk);
      #(DRIVE);
      scan_in = cycle < BITS ? pattern[cycle] : fill;
      #(STROBE - DRIVE);
      seen[cycle] = scan_out;
    end

    lost = 0;
    for (int index = 0; index < BITS; index++) begin
      if (seen[index + CYCLES] !== pattern[index]) begin
        if (lost < 5) begin
          $display("%s: bit %0d of the %s shift went in as %b and came out as %b after %0d cycles", NAME, index, pass,
                   pattern[index], seen[index + CYCLES], CYCLES);
        end
        lost++;
      end
    end

    // where the pattern came out instead, if it came out whole
    if (lost != 0) begin
      found = -1;
      for (int offset = 0; offset <= CYCLES && found < 0; offset++) begin
        int agreeing;
        agreeing = 0;
        for (int index = 0; index < BITS; index++) begin
          agreeing += int'(seen[index + offset] === pattern[index]);
        end
        if (agreeing == BITS) begin
          found = offset;
        end
      end
      if (found < 0) begin
        $display("%s: %0d of %0d bits lost or flipped in the %s shift, and the pattern never came out whole", NAME,
                 lost, BITS, pass);
      end else begin
        $display("%s: %0d of %0d bits lost or flipped in the %s shift, and the pattern came out whole after %0d cycles",
                 NAME, lost, BITS, pass, found);
      end
    end
    errors += lost;
  endtask

  initial begin
    int unknown;
    scan_in = 1'b0;
    done = 1'b0;
    errors = 0;
    captured = 0;

    // first shift, leaving the chain full of ones
    wait (run);
    shift_pattern("first", 1'b1);
    done = 1'b1;
    wait (!run);
    done = 1'b0;

    // Without a capture the first CYCLES bits of the second shift are the ones left by the first, so a
    // chain whose registers never left shift reads only ones there.
    wait (run);
    shift_pattern("second", 1'b0);
    unknown = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      captured += int'(seen[cycle] !== 1'b1);
      unknown += int'(seen[cycle] !== 1'b0 && seen[cycle] !== 1'b1);
    end
    $display("%s: the capture cycle changed %0d of %0d bits (%0d unknown)", NAME, captured, CYCLES, unknown);
    done = 1'b1;
  end

endmodule
