module register_file
  import demod_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    req_valid,
  input  logic                    req_write,
  input  logic [14:0]             req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    rsp_valid,
  output logic [31:0]             rsp_data,
  output logic [7:0]              rsp_status,
  output logic                    lhcp_soft_reset,
  output logic                    rhcp_soft_reset,
  output logic [1:0]              mode,
  output logic [9:0]              lhcp_delay,
  output logic [9:0]              rhcp_delay,
  output logic [3:0]              phase_kp,
  output logic [3:0]              phase_ki,
  output logic [3:0]              timing_kp,
  output logic [3:0]              timing_ki,
  output logic [3:0]              gain_shift,
  output logic [3:0]              agc_shift,
  output logic                    capture_arm,
  output logic                    capture_stop,
  output logic [4:0]              irq_clear,
  output logic [4:0]              irq_mask,
  input  logic                    capture_busy,
  input  logic                    capture_l_done,
  input  logic                    capture_r_done,
  input  logic                    capture_l_short,
  input  logic                    capture_r_short,
  input  logic [9:0]              capture_l_words,
  input  logic [9:0]              capture_r_words,
  output logic                    capture_rd_req,
  output logic [9:0]              capture_rd_addr,
  input  logic                    capture_rd_ack,
  input  logic [31:0]             capture_rd_data,
  input  logic                    capture_rd_busy,
  input  logic [2:0]              lock,
  input  logic                    lhcp_clock_lost,
  input  logic                    rhcp_clock_lost,
  input  logic                    lhcp_feeding,
  input  logic                    rhcp_feeding,
  input  logic                    output_running,
  input  logic [6:0]              output_fill,
  input  logic [4:0]              irq_status,
  input  logic [WEIGHT_WIDTH-1:0] lhcp_weight,
  input  logic [WEIGHT_WIDTH-1:0] rhcp_weight,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PHASE_WIDTH-1:0]  lhcp_frequency,
  input  logic [PHASE_WIDTH-1:0]  rhcp_frequency
  /* verilator lint_on UNUSEDSIGNAL */
);

  // word addresses
  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL = 15'h0001;
  localparam logic [14:0] ADDR_LHCP_DELAY = 15'h0002;
  localparam logic [14:0] ADDR_RHCP_DELAY = 15'h0003;
  localparam logic [14:0] ADDR_LOOP_CONFIG = 15'h0004;
  localparam logic [14:0] ADDR_CAPTURE = 15'h0005;
  localparam logic [14:0] ADDR_CAPTURE_COUNT = 15'h0006;
  localparam logic [14:0] ADDR_STATUS = 15'h0007;
  localparam logic [14:0] ADDR_IRQ_STATUS = 15'h0008;
  localparam logic [14:0] ADDR_IRQ_MASK = 15'h0009;
  localparam logic [14:0] ADDR_LHCP_TRACK = 15'h000A;
  localparam logic [14:0] ADDR_RHCP_TRACK = 15'h000B;
  localparam logic [14:0] ADDR_OUTPUT = 15'h000C;
  // both capture memories, 0x1000 to 0x13FF
  localparam logic [4:0] CAPTURE_PAGE = 5'b00100;

  localparam logic [31:0] CHIP_ID = 32'h414B4B31;
  // LOOP_CONFIG fields from AGC_SHIFT down to PHASE_KP
  localparam logic [23:0] LOOP_CONFIG_RESET = 24'h134D28;

  localparam logic [7:0] STATUS_DONE = 8'h80;
  localparam logic [7:0] STATUS_BUSY = 8'h40;

  logic [3:0]  control;
  logic [23:0] loop_config;
  logic        capture_access;
  logic        register_write;
  logic        capture_waiting;
  logic [31:0] read_value;

  assign capture_access = req_addr[14:10] == CAPTURE_PAGE;
  assign register_write = req_valid && req_write;

  // writable fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      lhcp_delay <= '0;
      rhcp_delay <= '0;
      loop_config <= LOOP_CONFIG_RESET;
      irq_mask <= '0;
    end else if (register_write) begin
      case (req_addr)
        ADDR_CONTROL: control <= req_wdata[3:0];
        ADDR_LHCP_DELAY: lhcp_delay <= req_wdata[9:0];
        ADDR_RHCP_DELAY: rhcp_delay <= req_wdata[9:0];
        ADDR_LOOP_CONFIG: loop_config <= req_wdata[23:0];
        ADDR_IRQ_MASK: irq_mask <= req_wdata[4:0];
        default: ;
      endcase
    end
  end

  assign lhcp_soft_reset = control[0];
  assign rhcp_soft_reset = control[1];
  assign mode = control[3:2];
  assign phase_kp = loop_config[3:0];
  assign phase_ki = loop_config[7:4];
  assign timing_kp = loop_config[11:8];
  assign timing_ki = loop_config[15:12];
  assign gain_shift = loop_config[19:16];
  assign agc_shift = loop_config[23:20];

  // write pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_arm <= 1'b0;
      capture_stop <= 1'b0;
      irq_clear <= '0;
    end else begin
      capture_arm <= register_write && req_addr == ADDR_CAPTURE && req_wdata[0];
      capture_stop <= register_write && req_addr == ADDR_CAPTURE && req_wdata[1];
      irq_clear <= register_write && req_addr == ADDR_IRQ_STATUS ? req_wdata[4:0] : 5'b0;
    end
  end

  // read multiplexer
  always_comb begin
    case (req_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value = {28'h0, control};
      ADDR_LHCP_DELAY: read_value = {22'h0, lhcp_delay};
      ADDR_RHCP_DELAY: read_value = {22'h0, rhcp_delay};
      ADDR_LOOP_CONFIG: read_value = {8'h0, loop_config};
      ADDR_CAPTURE: read_value = {26'h0, capture_r_short, capture_l_short, capture_r_done, capture_l_done,
                                  1'b0, capture_busy};
      ADDR_CAPTURE_COUNT: read_value = {6'h0, capture_r_words, 6'h0, capture_l_words};
      ADDR_STATUS: read_value = {24'h0, output_running, rhcp_feeding, lhcp_feeding, rhcp_clock_lost,
                                 lhcp_clock_lost, lock};
      ADDR_IRQ_STATUS: read_value = {27'h0, irq_status};
      ADDR_IRQ_MASK: read_value = {27'h0, irq_mask};
      ADDR_LHCP_TRACK: read_value = {lhcp_frequency[23:8], 4'h0, lhcp_weight};
      ADDR_RHCP_TRACK: read_value = {rhcp_frequency[23:8], 4'h0, rhcp_weight};
      ADDR_OUTPUT: read_value = {25'h0, output_fill};
      default: read_value = 32'h0;
    endcase
  end

  // responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      rsp_status <= '0;
      capture_rd_req <= 1'b0;
      capture_rd_addr <= '0;
      capture_waiting <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      capture_rd_req <= 1'b0;
      if (req_valid && !req_write && capture_access) begin
        capture_rd_req <= 1'b1;
        capture_rd_addr <= req_addr[9:0];
        capture_waiting <= 1'b1;
      end else if (req_valid) begin
        rsp_valid <= 1'b1;
        rsp_data <= req_write ? 32'h0 : read_value;
        rsp_status <= STATUS_DONE;
      end else if (capture_waiting && (capture_rd_ack || capture_rd_busy)) begin
        capture_waiting <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_data <= capture_rd_ack ? capture_rd_data : 32'h0;
        rsp_status <= capture_rd_ack ? STATUS_DONE : STATUS_BUSY;
      end
    end
  end

endmodule
