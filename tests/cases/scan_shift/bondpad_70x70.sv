// bond pads carry no logic, so the netlist's instances need only a shell
module bondpad_70x70 (
  input wire pad
);
endmodule
