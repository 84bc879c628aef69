module trellis_best
  import demod_pkg::*;
#(
  parameter int METRIC_WIDTH = 18
) (
  input  logic [STATES-1:0][METRIC_WIDTH-1:0] state_metric,
  input  logic [STATES-1:0][SAMPLE_WIDTH-1:0] state_error,
  output logic [MEMORY-1:0]                   best_state,
  output logic [SAMPLE_WIDTH-1:0]             best_error
);

  // true when the upper metric is strictly larger, modulo 2^METRIC_WIDTH
  function automatic logic upper_ahead(input logic [METRIC_WIDTH-1:0] lower, input logic [METRIC_WIDTH-1:0] upper);
    logic [METRIC_WIDTH-1:0] difference;
    difference = lower - upper;
    return difference[METRIC_WIDTH-1];
  endfunction

  // Every pair is compared at once and the winner is the state that beats
  // all others, which keeps the depth at one compare for any state count.
  logic [STATES-1:0] wins;

  always_comb begin
    wins = '1;
    for (int lower = 0; lower < STATES; lower++) begin
      for (int upper = lower + 1; upper < STATES; upper++) begin
        if (upper_ahead(state_metric[lower], state_metric[upper])) begin
          wins[lower] = 1'b0;
        end else begin
          wins[upper] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    best_state = '0;
    best_error = '0;
    for (int state = 0; state < STATES; state++) begin
      if (wins[state]) begin
        best_state = best_state | MEMORY'(state);
        best_error = best_error | state_error[state];
      end
    end
  end

endmodule
