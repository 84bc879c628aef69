`timescale 1ns/1ps

module scan_chain_check #(
  parameter int CYCLES = 1,
  parameter int BITS = 512,
  parameter string NAME = "chain"
) (
  input  logic clk,
  input  logic run,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  logic pattern [BITS];
  logic seen [CYCLES + BITS];

  initial begin
    int found;
    scan_in = 1'b0;
    done = 1'b0;
    errors = 0;
    for (int index = 0; index < BITS; index++) begin
      pattern[index] = 1'($urandom);
    end
    wait (run);

    // bit k goes in during cycle k and is read at the end of cycle k + CYCLES
    for (int cycle = 0; cycle < CYCLES + BITS; cycle++) begin
      @(posedge clk);
      #10;
      scan_in = cycle < BITS ? pattern[cycle] : 1'b0;
      #25;
      seen[cycle] = scan_out;
    end

    for (int index = 0; index < BITS; index++) begin
      if (seen[index + CYCLES] !== pattern[index]) begin
        if (errors < 5) begin
          $display("%s: bit %0d went in as %b and came out as %b after %0d cycles", NAME, index, pattern[index],
                   seen[index + CYCLES], CYCLES);
        end
        errors++;
      end
    end

    // where the pattern came out instead, if it came out whole
    if (errors != 0) begin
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
        $display("%s: %0d of %0d bits lost or flipped, and the pattern never came out whole", NAME, errors, BITS);
      end else begin
        $display("%s: %0d of %0d bits lost or flipped, and the pattern came out whole after %0d cycles", NAME, errors,
                 BITS, found);
      end
    end
    done = 1'b1;
  end

endmodule
