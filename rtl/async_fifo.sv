module async_fifo #(
  parameter int WIDTH = 20
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;
  localparam int POINTER_WIDTH = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic                     full;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic                     empty;

  // write side
  assign write_binary_next = write_binary + 1'b1;
  assign full = write_gray == {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2],
                               read_gray_synced[POINTER_WIDTH-3:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_valid && !full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage is written in the write domain and read only after its pointer has crossed
  always_ff @(posedge write_clk) begin
    if (write_valid && !full) begin
      storage[write_binary[POINTER_WIDTH-2:0]] <= write_data;
    end
  end

  // pointer crossings
  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_pointer_sync
    sync_cell u_write_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );

    sync_cell u_read_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  // read side
  assign read_binary_next = read_binary + 1'b1;
  assign empty = read_gray == write_gray_synced;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= read_ready && !empty;
      if (read_ready && !empty) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
        read_data <= storage[read_binary[POINTER_WIDTH-2:0]];
      end
    end
  end

endmodule
