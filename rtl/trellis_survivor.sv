module trellis_survivor
  import demod_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                state_valid,
  input  logic [STATES-1:0]   state_decision,
  input  logic [MEMORY-1:0]   best_state,
  output logic                data_valid,
  output logic                data_bit
);

  // no data bit leaves until the survivors hold this many symbols
  localparam int FILL = TRACEBACK;
  localparam int FILL_WIDTH = $clog2(FILL + 1);

  // register exchange, each state shifting in its own newest sign
  logic [STATES-1:0][TRACEBACK-1:0] survivor;

  for (genvar state = 0; state < STATES; state++) begin : g_state
    localparam int LOWER = (2 * state) % STATES;
    localparam int UPPER = (2 * state + 1) % STATES;
    localparam logic NEWEST = 1'((state >> (MEMORY - 1)) & 1);
    logic [TRACEBACK-2:0] previous;

    assign previous = state_decision[state] ? survivor[UPPER][TRACEBACK-2:0] : survivor[LOWER][TRACEBACK-2:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        survivor[state] <= '0;
      end else if (state_valid) begin
        survivor[state] <= {previous, NEWEST};
      end
    end
  end

  // fill count and best state
  logic [FILL_WIDTH-1:0] count;
  logic select_valid;
  logic select_filled;
  logic [MEMORY-1:0] select_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      select_valid <= 1'b0;
      select_filled <= 1'b0;
      select_state <= '0;
    end else begin
      select_valid <= state_valid;
      if (state_valid) begin
        select_filled <= count == FILL_WIDTH'(FILL);
        select_state <= best_state;
        if (count != FILL_WIDTH'(FILL)) begin
          count <= count + 1'b1;
        end
      end
    end
  end

  assign data_valid = select_valid && select_filled;
  assign data_bit = survivor[select_state][TRACEBACK-1];

endmodule
