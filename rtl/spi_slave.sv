module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n_pad,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data,
  input  logic [7:0]  rsp_status
);

  localparam int HEADER_BITS = 16;
  localparam int WRITE_BITS = 48;
  localparam int DATA_START = 24;
  localparam int READ_BITS = 64;
  localparam logic [7:0] STATUS_LATE = 8'h20;

  // drop flag
  // A frame start sets frame_open, and rst_n clears it asynchronously. A frame
  // that rst_n cut keeps its shift logic in reset until spi_csn has risen and
  // fallen again, while a frame that starts after rst_n rises runs normally.
  logic csn_fall_clk;
  logic frame_clk;
  logic frame_open;
  logic shift_rst_n;

  assign csn_fall_clk = !spi_csn;

  clock_mux u_frame_clk_mux (
    .clk_func(csn_fall_clk),
    .clk_test(clk),
    .select  (test_mode),
    .clk_out (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n_pad) begin
    if (!rst_n_pad) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= 1'b1;
    end
  end

  logic frame_rst_n;

  assign frame_rst_n = frame_open && !spi_csn;

  reset_mux u_shift_reset_mux (
    .rst_n_func(frame_rst_n),
    .rst_n_test(rst_n_pad),
    .select    (test_mode),
    .rst_n_out (shift_rst_n)
  );

  // shift logic
  logic [6:0]  bit_count;
  logic [46:0] shift_in;
  logic        reading;
  logic [39:0] shift_out;
  logic        read_request;
  logic        write_request;
  logic        answered;
  logic        rsp_toggle_spi;
  logic        req_toggle;
  logic        rsp_toggle;
  logic [31:0] rsp_data_held;
  logic [7:0]  rsp_status_held;

  // first clock since rst_n
  // The shift reset is low from power-up until the first frame, so a simulator that applies an
  // asynchronous reset only on its edge leaves the count and read flag unset in that frame. The
  // first clock after rst_n therefore takes them as zero, which is their reset value anyway.
  logic       clocked;
  logic [6:0] count_now;
  logic       reading_now;

  always_ff @(posedge spi_sclk or negedge rst_n_pad) begin
    if (!rst_n_pad) begin
      clocked <= 1'b0;
    end else begin
      clocked <= 1'b1;
    end
  end

  assign count_now = clocked ? bit_count : '0;
  assign reading_now = clocked && reading;

  assign read_request = count_now == 7'(HEADER_BITS - 1) && shift_in[HEADER_BITS - 2];
  assign write_request = count_now == 7'(WRITE_BITS - 1) && !reading_now;
  assign answered = rsp_toggle_spi == req_toggle;

  always_ff @(posedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      reading <= 1'b0;
      shift_out <= '0;
    end else begin
      shift_in <= {shift_in[45:0], spi_mosi};

      if (count_now != 7'(READ_BITS)) begin
        bit_count <= count_now + 7'd1;
      end

      if (read_request) begin
        reading <= 1'b1;
      end else begin
        reading <= reading_now;
      end

      if (reading_now && count_now == 7'(DATA_START - 1)) begin
        shift_out <= answered ? {rsp_data_held, rsp_status_held} : {32'h0, STATUS_LATE};
      end else begin
        shift_out <= {shift_out[38:0], 1'b0};
      end
    end
  end

  // miso from the falling edge
  logic miso_q;

  always_ff @(negedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= reading && bit_count >= 7'(DATA_START) && bit_count < 7'(READ_BITS) && shift_out[39];
    end
  end

  assign spi_miso = miso_q;

  // request toggle and held request, reset by rst_n alone
  logic [14:0] addr_held;
  logic [31:0] wdata_held;
  logic        write_held;

  always_ff @(posedge spi_sclk or negedge rst_n_pad) begin
    if (!rst_n_pad) begin
      req_toggle <= 1'b0;
      addr_held <= '0;
      wdata_held <= '0;
      write_held <= 1'b0;
    end else if (read_request) begin
      req_toggle <= !req_toggle;
      addr_held <= {shift_in[13:0], spi_mosi};
      write_held <= 1'b0;
    end else if (write_request) begin
      req_toggle <= !req_toggle;
      addr_held <= shift_in[45:31];
      wdata_held <= {shift_in[30:0], spi_mosi};
      write_held <= 1'b1;
    end
  end

  // request into the core
  logic req_toggle_core;
  logic req_seen;

  sync_cell u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_toggle),
    .q    (req_toggle_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_seen <= req_toggle_core;
      req_valid <= req_toggle_core != req_seen;
    end
  end

  assign req_write = write_held;
  assign req_addr = addr_held;
  assign req_wdata = wdata_held;

  // held response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_data_held <= '0;
      rsp_status_held <= '0;
      rsp_toggle <= 1'b0;
    end else if (rsp_valid) begin
      rsp_data_held <= rsp_data;
      rsp_status_held <= rsp_status;
      rsp_toggle <= req_seen;
    end
  end

  sync_cell u_response_sync (
    .clk  (spi_sclk),
    .rst_n(rst_n_pad),
    .d    (rsp_toggle),
    .q    (rsp_toggle_spi)
  );

endmodule
