module workload_activity;

  // ports of the chip and of the partition, whose toggles choose the clock gates at synthesis
  initial begin
    $dumpfile("workload.vcd");
    $dumpvars(1, akikiki_tb.dut);
    $dumpvars(1, akikiki_tb.dut.u_core.u_trellis);
  end

endmodule
