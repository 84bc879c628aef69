module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_error,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  output logic signed [10:0] adj
);

  // integrator

  logic signed [31:0] integrator;
  logic signed [32:0] integrator_sum;
  logic signed [31:0] integrator_next;

  assign integrator_sum = 33'(integrator) + (33'(in_error) <<< ki);

  // held to 64 steps of adj, twice the input rate tolerance, so that the
  // loop pulls back in after a gain change instead of resting at a limit
  always_comb begin
    if (integrator_sum > 33'sh0_003F_FFFF) begin
      integrator_next = 32'sh003F_FFFF;
    end else if (integrator_sum < -33'sh0_0040_0000) begin
      integrator_next = -32'sh0040_0000;
    end else begin
      integrator_next = integrator_sum[31:0];
    end
  end

  logic               proportional_valid;
  logic signed [30:0] proportional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      proportional_valid <= 1'b0;
      proportional <= '0;
    end else begin
      proportional_valid <= in_valid;
      if (in_valid) begin
        integrator <= integrator_next;
        proportional <= 31'(in_error) <<< kp;
      end
    end
  end

  // output, from the updated integrator

  logic signed [32:0] total;
  logic signed [16:0] scaled;

  assign total = 33'(integrator) + 33'(proportional);
  assign scaled = 17'(total >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adj <= '0;
    end else if (proportional_valid) begin
      if (scaled > 1023) begin
        adj <= 11'sd1023;
      end else if (scaled < -1024) begin
        adj <= -11'sd1024;
      end else begin
        adj <= scaled[10:0];
      end
    end
  end

endmodule
