module combiner_fifo #(
  parameter int WIDTH = 57,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             backlog
);

  localparam int FILL_WIDTH = $clog2(DEPTH + 1);

  // entry 0 is the head, so the decision reads a register and never a read mux
  logic [WIDTH-1:0] entry [DEPTH];
  logic [FILL_WIDTH-1:0] fill;
  logic taken;
  logic accepted;
  logic [FILL_WIDTH-1:0] write_slot;

  assign head_valid = fill != '0;
  assign head_data = entry[0];
  assign backlog = fill >= FILL_WIDTH'(DEPTH - 2);

  assign taken = pop && head_valid;
  assign accepted = push && (fill != FILL_WIDTH'(DEPTH) || taken);
  assign write_slot = fill - FILL_WIDTH'(taken);

  // fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (flush) begin
      fill <= '0;
    end else begin
      fill <= write_slot + FILL_WIDTH'(accepted);
    end
  end

  // storage, shifted towards the head on every pop
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [WIDTH-1:0] next_entry;

    if (slot == DEPTH - 1) begin : g_last
      assign next_entry = entry[slot];
    end else begin : g_inner
      assign next_entry = entry[slot+1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[slot] <= '0;
      end else if (accepted && write_slot == FILL_WIDTH'(slot)) begin
        entry[slot] <= push_data;
      end else if (taken) begin
        entry[slot] <= next_entry;
      end
    end
  end

endmodule
