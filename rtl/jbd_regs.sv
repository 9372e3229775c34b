// Register file behind the SPI port, CLK side of the register crossing.
module jbd_regs
  import jbd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csn,
  output logic        spi_reset_flag,
  input  logic        request_toggle,
  input  logic        request_read,
  input  logic [6:0]  request_addr,
  input  logic [7:0]  request_wdata,
  output logic        ack_toggle,
  output logic [7:0]  read_data,

  output logic        soft_reset,
  output logic        bist_request,
  output logic [11:0] left_margin,
  output logic [11:0] top_margin,

  input  logic        clearing,
  input  logic        page_active,
  input  logic        decoding,
  input  logic        rendering,
  input  logic        bist_running,
  input  logic        host_hold,
  input  logic        dict_valid,
  input  logic        fatal,

  input  logic        event_fatal,
  input  logic        event_underrun,
  input  logic        event_skipped,
  input  logic        event_clamped,
  input  logic        event_late,
  input  logic        event_page_done,
  input  logic        event_bist_done,
  input  logic        event_bist_refused,

  input  logic [10:0] bist_pass,
  input  logic        bist_done_level,
  input  logic [15:0] line,
  input  logic [7:0]  last_segment_type,

  output logic        irq,
  output logic        busy
);

  localparam logic [6:0] ADDR_ID             = 7'h00;
  localparam logic [6:0] ADDR_CONFIG         = 7'h01;
  localparam logic [6:0] ADDR_CONTROL        = 7'h02;
  localparam logic [6:0] ADDR_STATUS         = 7'h03;
  localparam logic [6:0] ADDR_EVENTS         = 7'h04;
  localparam logic [6:0] ADDR_IRQ_ENABLE     = 7'h05;
  localparam logic [6:0] ADDR_LEFT_MARGIN_LO = 7'h06;
  localparam logic [6:0] ADDR_LEFT_MARGIN_HI = 7'h07;
  localparam logic [6:0] ADDR_TOP_MARGIN_LO  = 7'h08;
  localparam logic [6:0] ADDR_TOP_MARGIN_HI  = 7'h09;
  localparam logic [6:0] ADDR_BIST_PASS_LO   = 7'h0A;
  localparam logic [6:0] ADDR_BIST_PASS_HI   = 7'h0B;
  localparam logic [6:0] ADDR_LINE_LO        = 7'h0C;
  localparam logic [6:0] ADDR_LINE_HI        = 7'h0D;
  localparam logic [6:0] ADDR_LAST_SEGMENT   = 7'h0E;

  localparam logic [2:0] LANE_COUNT = 3'(LANES);

  // SPI RESET FLAG
  // RSTn sets the flag and only a CSn high seen here clears it, so the SPI
  // frame logic leaves reset at a CSn falling edge and never inside a frame.
  logic csn_sync;

  jbd_sync u_csn_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (csn),
    .q    (csn_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_reset_flag <= 1'b1;
    end else if (csn_sync) begin
      spi_reset_flag <= 1'b0;
    end
  end

  // REQUEST CROSSING
  logic request_sync;
  logic request_seen;
  logic access;
  logic access_write;

  jbd_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  assign access       = request_sync ^ request_seen;
  assign access_write = access & ~request_read;

  // STATUS AND EVENTS
  logic       busy_now;
  logic [7:0] status;
  logic [7:0] events;
  logic [7:0] event_pulses;
  logic [7:0] event_clear;
  logic [7:0] irq_enable;

  assign busy_now     = clearing | decoding | rendering | page_active | bist_running;
  assign status       = {fatal, dict_valid, host_hold, bist_running, rendering, decoding, page_active, busy_now};
  assign event_pulses = {event_bist_refused, event_bist_done, event_page_done, event_late,
                         event_clamped, event_skipped, event_underrun, event_fatal};
  assign event_clear  = (access_write && (request_addr == ADDR_EVENTS)) ? request_wdata : 8'd0;

  // READ MUX
  logic [7:0] read_value;

  always_comb begin
    case (request_addr)
      ADDR_ID:             read_value = CHIP_ID;
      ADDR_CONFIG:         read_value = {REVISION, 1'b0, LANE_COUNT};
      ADDR_CONTROL:        read_value = {7'd0, soft_reset};
      ADDR_STATUS:         read_value = status;
      ADDR_EVENTS:         read_value = events;
      ADDR_IRQ_ENABLE:     read_value = irq_enable;
      ADDR_LEFT_MARGIN_LO: read_value = left_margin[7:0];
      ADDR_LEFT_MARGIN_HI: read_value = {4'd0, left_margin[11:8]};
      ADDR_TOP_MARGIN_LO:  read_value = top_margin[7:0];
      ADDR_TOP_MARGIN_HI:  read_value = {4'd0, top_margin[11:8]};
      ADDR_BIST_PASS_LO:   read_value = bist_pass[7:0];
      ADDR_BIST_PASS_HI:   read_value = {bist_done_level, 4'd0, bist_pass[10:8]};
      ADDR_LINE_LO:        read_value = line[7:0];
      ADDR_LINE_HI:        read_value = line[15:8];
      ADDR_LAST_SEGMENT:   read_value = last_segment_type;
      default:             read_value = 8'd0;
    endcase
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      ack_toggle   <= 1'b0;
      read_data    <= 8'd0;
      soft_reset   <= 1'b0;
      bist_request <= 1'b0;
      events       <= 8'd0;
      irq_enable   <= 8'd0;
      left_margin  <= 12'd0;
      top_margin   <= 12'd0;
      irq          <= 1'b0;
      busy         <= 1'b1;
    end else begin
      request_seen <= request_sync;
      bist_request <= 1'b0;
      if (access) begin
        ack_toggle <= ~ack_toggle;
      end
      if (access && request_read) begin
        read_data <= read_value;
      end
      if (access_write) begin
        case (request_addr)
          ADDR_CONTROL: begin
            soft_reset   <= request_wdata[0];
            bist_request <= request_wdata[1];
          end
          ADDR_IRQ_ENABLE:     irq_enable        <= request_wdata;
          ADDR_LEFT_MARGIN_LO: left_margin[7:0]  <= request_wdata;
          ADDR_LEFT_MARGIN_HI: left_margin[11:8] <= request_wdata[3:0];
          ADDR_TOP_MARGIN_LO:  top_margin[7:0]   <= request_wdata;
          ADDR_TOP_MARGIN_HI:  top_margin[11:8]  <= request_wdata[3:0];
          default: ;
        endcase
      end
      events <= (events & ~event_clear) | event_pulses;
      irq    <= |(events & irq_enable);
      busy   <= busy_now;
    end
  end

endmodule
