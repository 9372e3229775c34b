// Core of the JBD halftone decoder: clocks, resets, memories and the unit groups.
module jbd_core (
  input  logic       clk,
  input  logic       hclk,
  input  logic       sclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_enable,
  input  logic [7:0] hdata,
  input  logic       hvalid,
  output logic       hready,
  input  logic       csn,
  input  logic       mosi,
  output logic       miso,
  output logic       irq,
  output logic       busy,
  input  logic       hsync,
  input  logic       top,
  output logic       vdo,
  output logic       dotclk,
  output logic       lvalid
);

  // CLOCKS
  logic hclk_tree;
  logic sclk_tree;

  jbd_clock_mux u_hclk_mux (
    .clk0   (hclk),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(hclk_tree)
  );

  jbd_clock_mux u_sclk_mux (
    .clk0   (sclk),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(sclk_tree)
  );

  // RESETS
  // In test mode every asynchronous reset follows RSTn directly, so the scan
  // controller owns them.
  logic clk_reset_sync_n;
  logic hclk_reset_sync_n;
  logic clk_rst_n;
  logic hclk_rst_n;
  logic datapath_reset_q_n;
  logic datapath_rst_n;
  logic spi_reset_flag;
  logic spi_rst_n;
  logic spi_frame_rst_n;

  jbd_sync u_clk_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (clk_reset_sync_n)
  );

  jbd_sync u_hclk_reset_sync (
    .clk  (hclk_tree),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (hclk_reset_sync_n)
  );

  assign clk_rst_n       = test_mode ? rst_n : clk_reset_sync_n;
  assign hclk_rst_n      = test_mode ? rst_n : hclk_reset_sync_n;
  assign datapath_rst_n  = test_mode ? rst_n : datapath_reset_q_n;
  assign spi_rst_n       = test_mode ? rst_n : ~spi_reset_flag;
  assign spi_frame_rst_n = test_mode ? rst_n : ~(csn | spi_reset_flag);

  // GROUP INTERFACE WIRES
  logic [7:0]  fifo_data;
  logic        fifo_valid;
  logic        fifo_pop;
  logic        fifo_empty;

  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_kind;
  logic [12:0] page_width;
  logic [15:0] page_height;
  logic        page_height_known;
  logic        page_default;
  logic [15:0] stripe_end_row;
  logic [15:0] region_x;
  logic [15:0] region_y;
  logic [15:0] region_width;
  logic [15:0] region_height;
  logic [2:0]  region_external_op;
  logic [2:0]  region_combop;
  logic        region_defpixel;
  logic [7:0]  grid_width;
  logic [7:0]  grid_height;
  logic signed [31:0] grid_x;
  logic signed [31:0] grid_y;
  logic [15:0] grid_rx;
  logic [15:0] grid_ry;
  logic [8:0]  pattern_count;
  logic [4:0]  pattern_width;
  logic [4:0]  pattern_height;
  logic        render_busy;

  logic [1:0]  decode_pat_enable;
  logic [1:0]  decode_pat_write;
  logic [8:0]  decode_pat_addr [2];
  logic [63:0] decode_pat_wdata [2];
  logic [63:0] decode_pat_wmask [2];
  logic [3:0]  decode_gray_enable;
  logic [3:0]  decode_gray_write;
  logic [8:0]  decode_gray_addr [4];
  logic [63:0] decode_gray_wdata [4];
  logic [63:0] decode_gray_wmask [4];

  logic [1:0]  render_pat_enable;
  logic [8:0]  render_pat_addr [2];
  logic [3:0]  render_gray_enable;
  logic [8:0]  render_gray_addr [4];

  logic [63:0] pat_rdata [2];
  logic [63:0] gray_rdata [4];

  logic [3:0]  band_enable;
  logic [3:0]  band_write;
  logic [8:0]  band_addr [4];
  logic [63:0] band_wdata [4];
  logic [63:0] band_wmask [4];
  logic [63:0] band_rdata [4];

  logic        ctx_read_enable;
  logic [7:0]  ctx_read_addr;
  logic [31:0] ctx_rdata;
  logic        ctx_write_enable;
  logic [7:0]  ctx_write_addr;
  logic [31:0] ctx_wdata;
  logic [3:0]  ctx_byte_mask;
  logic [31:0] ctx_b_rdata;

  logic        decoding;
  logic        dict_valid;
  logic        decode_idle;
  logic        event_fatal;
  logic        event_skipped;
  logic        fatal;
  logic [7:0]  last_segment_type;

  logic        clearing;
  logic        page_active;
  logic        rendering;
  logic        render_idle;
  logic        event_underrun;
  logic        event_late;
  logic        event_clamped;
  logic        event_page_done;
  logic [15:0] line;

  logic [11:0] left_margin;
  logic [11:0] top_margin;

  // HOST FIFO
  logic host_hold_req;
  logic host_hold_ack;
  logic flush_req;
  logic flush_ack;
  logic host_block;

  jbd_host_fifo u_host_fifo (
    .hclk         (hclk_tree),
    .hclk_rst_n   (hclk_rst_n),
    .hdata        (hdata),
    .hvalid       (hvalid),
    .hready       (hready),
    .clk          (clk),
    .clk_rst_n    (clk_rst_n),
    .read_rst_n   (datapath_rst_n),
    .fifo_data    (fifo_data),
    .fifo_valid   (fifo_valid),
    .fifo_pop     (fifo_pop),
    .fifo_empty   (fifo_empty),
    .host_hold_req(host_hold_req),
    .host_hold_ack(host_hold_ack),
    .flush_req    (flush_req),
    .flush_ack    (flush_ack),
    .host_block   (host_block)
  );

  // DECODE GROUP
  jbd_decode u_decode (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .fifo_data         (fifo_data),
    .fifo_valid        (fifo_valid),
    .fifo_pop          (fifo_pop),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_kind          (cmd_kind),
    .page_width        (page_width),
    .page_height       (page_height),
    .page_height_known (page_height_known),
    .page_default      (page_default),
    .stripe_end_row    (stripe_end_row),
    .region_x          (region_x),
    .region_y          (region_y),
    .region_width      (region_width),
    .region_height     (region_height),
    .region_external_op(region_external_op),
    .region_combop     (region_combop),
    .region_defpixel   (region_defpixel),
    .grid_width        (grid_width),
    .grid_height       (grid_height),
    .grid_x            (grid_x),
    .grid_y            (grid_y),
    .grid_rx           (grid_rx),
    .grid_ry           (grid_ry),
    .pattern_count     (pattern_count),
    .pattern_width     (pattern_width),
    .pattern_height    (pattern_height),
    .render_busy       (render_busy),
    .pat_enable        (decode_pat_enable),
    .pat_write         (decode_pat_write),
    .pat_addr          (decode_pat_addr),
    .pat_wdata         (decode_pat_wdata),
    .pat_wmask         (decode_pat_wmask),
    .pat_rdata         (pat_rdata),
    .gray_enable       (decode_gray_enable),
    .gray_write        (decode_gray_write),
    .gray_addr         (decode_gray_addr),
    .gray_wdata        (decode_gray_wdata),
    .gray_wmask        (decode_gray_wmask),
    .gray_rdata        (gray_rdata),
    .ctx_read_enable   (ctx_read_enable),
    .ctx_read_addr     (ctx_read_addr),
    .ctx_rdata         (ctx_rdata),
    .ctx_write_enable  (ctx_write_enable),
    .ctx_write_addr    (ctx_write_addr),
    .ctx_wdata         (ctx_wdata),
    .ctx_byte_mask     (ctx_byte_mask),
    .decoding          (decoding),
    .dict_valid        (dict_valid),
    .idle              (decode_idle),
    .event_fatal       (event_fatal),
    .event_skipped     (event_skipped),
    .fatal             (fatal),
    .last_segment_type (last_segment_type)
  );

  // RENDER GROUP
  jbd_render u_render (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .dotclk_rst_n      (clk_rst_n),
    .test_mode         (test_mode),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_kind          (cmd_kind),
    .page_width        (page_width),
    .page_height       (page_height),
    .page_height_known (page_height_known),
    .page_default      (page_default),
    .stripe_end_row    (stripe_end_row),
    .region_x          (region_x),
    .region_y          (region_y),
    .region_width      (region_width),
    .region_height     (region_height),
    .region_external_op(region_external_op),
    .region_combop     (region_combop),
    .region_defpixel   (region_defpixel),
    .grid_width        (grid_width),
    .grid_height       (grid_height),
    .grid_x            (grid_x),
    .grid_y            (grid_y),
    .grid_rx           (grid_rx),
    .grid_ry           (grid_ry),
    .pattern_count     (pattern_count),
    .pattern_width     (pattern_width),
    .pattern_height    (pattern_height),
    .render_busy       (render_busy),
    .clearing          (clearing),
    .pat_enable        (render_pat_enable),
    .pat_addr          (render_pat_addr),
    .pat_rdata         (pat_rdata),
    .gray_enable       (render_gray_enable),
    .gray_addr         (render_gray_addr),
    .gray_rdata        (gray_rdata),
    .band_enable       (band_enable),
    .band_write        (band_write),
    .band_addr         (band_addr),
    .band_wdata        (band_wdata),
    .band_wmask        (band_wmask),
    .band_rdata        (band_rdata),
    .left_margin       (left_margin),
    .top_margin        (top_margin),
    .hsync             (hsync),
    .top               (top),
    .vdo               (vdo),
    .dotclk            (dotclk),
    .lvalid            (lvalid),
    .page_active       (page_active),
    .rendering         (rendering),
    .idle              (render_idle),
    .event_underrun    (event_underrun),
    .event_late        (event_late),
    .event_clamped     (event_clamped),
    .event_page_done   (event_page_done),
    .line              (line)
  );

  // PATTERN AND GRAY MEMORY OWNERSHIP
  // The render group owns both memories while render_busy, the decode group
  // otherwise. Only the decode group writes them.
  logic [1:0]  pat_enable;
  logic [1:0]  pat_write;
  logic [8:0]  pat_addr [2];
  logic [3:0]  gray_enable;
  logic [3:0]  gray_write;
  logic [8:0]  gray_addr [4];

  assign pat_enable  = render_busy ? render_pat_enable : decode_pat_enable;
  assign pat_write   = render_busy ? 2'b00 : decode_pat_write;
  assign pat_addr[0] = render_busy ? render_pat_addr[0] : decode_pat_addr[0];
  assign pat_addr[1] = render_busy ? render_pat_addr[1] : decode_pat_addr[1];

  assign gray_enable  = render_busy ? render_gray_enable : decode_gray_enable;
  assign gray_write   = render_busy ? 4'b0000 : decode_gray_write;
  assign gray_addr[0] = render_busy ? render_gray_addr[0] : decode_gray_addr[0];
  assign gray_addr[1] = render_busy ? render_gray_addr[1] : decode_gray_addr[1];
  assign gray_addr[2] = render_busy ? render_gray_addr[2] : decode_gray_addr[2];
  assign gray_addr[3] = render_busy ? render_gray_addr[3] : decode_gray_addr[3];

  // BIST BROADCAST AND COLLARS
  // Macro index of the 512x64 collars: 0 and 1 pattern, 2 to 5 gray, 6 to 9 band.
  logic        bist_start;
  logic        bist_done;
  logic        bist_clear;
  logic [10:0] bist_pass;
  logic        bist_done_level;
  logic [11:0] collar_fail;

  logic        ctx_bist_enable;
  logic        ctx_bist_a_memory_enable;
  logic        ctx_bist_b_memory_enable;
  logic        ctx_bist_write;
  logic        ctx_bist_read;
  logic [7:0]  ctx_bist_addr;
  logic        ctx_bist_value;

  logic [2:0]  group_bist_enable;
  logic [2:0]  group_bist_memory_enable;
  logic [2:0]  group_bist_write;
  logic [2:0]  group_bist_read;
  logic [8:0]  group_bist_addr [3];
  logic [2:0]  group_bist_value;

  logic        ctx_a_bist_enable;
  logic        ctx_a_bist_memory_enable;
  logic        ctx_a_bist_write;
  logic        ctx_a_bist_read;
  logic [7:0]  ctx_a_bist_addr;
  logic [31:0] ctx_a_bist_wdata;
  logic [31:0] ctx_a_bist_wmask;
  logic        ctx_b_bist_enable;
  logic        ctx_b_bist_memory_enable;
  logic        ctx_b_bist_write;
  logic        ctx_b_bist_read;
  logic [7:0]  ctx_b_bist_addr;
  logic [31:0] ctx_b_bist_wdata;
  logic [31:0] ctx_b_bist_wmask;

  logic [9:0]  mem_bist_enable;
  logic [9:0]  mem_bist_memory_enable;
  logic [9:0]  mem_bist_write;
  logic [9:0]  mem_bist_read;
  logic [8:0]  mem_bist_addr [10];
  logic [63:0] mem_bist_wdata [10];
  logic [63:0] mem_bist_wmask [10];
  logic [63:0] mem_rdata [10];

  jbd_bist u_bist (
    .clk                     (clk),
    .rst_n                   (clk_rst_n),
    .start                   (bist_start),
    .done                    (bist_done),
    .clear                   (bist_clear),
    .collar_fail             (collar_fail),
    .pass                    (bist_pass),
    .done_level              (bist_done_level),
    .ctx_enable              (ctx_bist_enable),
    .ctx_a_memory_enable     (ctx_bist_a_memory_enable),
    .ctx_b_memory_enable     (ctx_bist_b_memory_enable),
    .ctx_write               (ctx_bist_write),
    .ctx_read                (ctx_bist_read),
    .ctx_addr                (ctx_bist_addr),
    .ctx_value               (ctx_bist_value),
    .group_enable            (group_bist_enable),
    .group_memory_enable     (group_bist_memory_enable),
    .group_write             (group_bist_write),
    .group_read              (group_bist_read),
    .group_addr              (group_bist_addr),
    .group_value             (group_bist_value)
  );

  jbd_bist_collar #(.ADDR_BITS(8), .DATA_BITS(32)) u_collar_ctx_a (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (ctx_bist_enable),
    .memory_enable_in  (ctx_bist_a_memory_enable),
    .write_in          (ctx_bist_write),
    .read_in           (ctx_bist_read),
    .addr_in           (ctx_bist_addr),
    .value_in          (ctx_bist_value),
    .bist_enable       (ctx_a_bist_enable),
    .bist_memory_enable(ctx_a_bist_memory_enable),
    .bist_write        (ctx_a_bist_write),
    .bist_read         (ctx_a_bist_read),
    .bist_addr         (ctx_a_bist_addr),
    .bist_wdata        (ctx_a_bist_wdata),
    .bist_wmask        (ctx_a_bist_wmask),
    .rdata             (ctx_rdata),
    .fail              (collar_fail[0])
  );

  jbd_bist_collar #(.ADDR_BITS(8), .DATA_BITS(32)) u_collar_ctx_b (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (ctx_bist_enable),
    .memory_enable_in  (ctx_bist_b_memory_enable),
    .write_in          (ctx_bist_write),
    .read_in           (ctx_bist_read),
    .addr_in           (ctx_bist_addr),
    .value_in          (ctx_bist_value),
    .bist_enable       (ctx_b_bist_enable),
    .bist_memory_enable(ctx_b_bist_memory_enable),
    .bist_write        (ctx_b_bist_write),
    .bist_read         (ctx_b_bist_read),
    .bist_addr         (ctx_b_bist_addr),
    .bist_wdata        (ctx_b_bist_wdata),
    .bist_wmask        (ctx_b_bist_wmask),
    .rdata             (ctx_b_rdata),
    .fail              (collar_fail[1])
  );

  // Collar k of the 512x64 macros takes the broadcast of its group:
  // 0 pattern, 1 gray, 2 band.
  jbd_bist_collar u_collar_pat0 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (group_bist_enable[0]),
    .memory_enable_in  (group_bist_memory_enable[0]),
    .write_in          (group_bist_write[0]),
    .read_in           (group_bist_read[0]),
    .addr_in           (group_bist_addr[0]),
    .value_in          (group_bist_value[0]),
    .bist_enable       (mem_bist_enable[0]),
    .bist_memory_enable(mem_bist_memory_enable[0]),
    .bist_write        (mem_bist_write[0]),
    .bist_read         (mem_bist_read[0]),
    .bist_addr         (mem_bist_addr[0]),
    .bist_wdata        (mem_bist_wdata[0]),
    .bist_wmask        (mem_bist_wmask[0]),
    .rdata             (mem_rdata[0]),
    .fail              (collar_fail[2])
  );

  jbd_bist_collar u_collar_pat1 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (group_bist_enable[0]),
    .memory_enable_in  (group_bist_memory_enable[0]),
    .write_in          (group_bist_write[0]),
    .read_in           (group_bist_read[0]),
    .addr_in           (group_bist_addr[0]),
    .value_in          (group_bist_value[0]),
    .bist_enable       (mem_bist_enable[1]),
    .bist_memory_enable(mem_bist_memory_enable[1]),
    .bist_write        (mem_bist_write[1]),
    .bist_read         (mem_bist_read[1]),
    .bist_addr         (mem_bist_addr[1]),
    .bist_wdata        (mem_bist_wdata[1]),
    .bist_wmask        (mem_bist_wmask[1]),
    .rdata             (mem_rdata[1]),
    .fail              (collar_fail[3])
  );

  jbd_bist_collar u_collar_gray0 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (group_bist_enable[1]),
    .memory_enable_in  (group_bist_memory_enable[1]),
    .write_in          (group_bist_write[1]),
    .read_in           (group_bist_read[1]),
    .addr_in           (group_bist_addr[1]),
    .value_in          (group_bist_value[1]),
    .bist_enable       (mem_bist_enable[2]),
    .bist_memory_enable(mem_bist_memory_enable[2]),
    .bist_write        (mem_bist_write[2]),
    .bist_read         (mem_bist_read[2]),
    .bist_addr         (mem_bist_addr[2]),
    .bist_wdata        (mem_bist_wdata[2]),
    .bist_wmask        (mem_bist_wmask[2]),
    .rdata             (mem_rdata[2]),
    .fail              (collar_fail[4])
  );

  jbd_bist_collar u_collar_gray1 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (group_bist_enable[1]),
    .memory_enable_in  (group_bist_memory_enable[1]),
    .write_in          (group_bist_write[1]),
    .read_in           (group_bist_read[1]),
    .addr_in           (group_bist_addr[1]),
    .value_in          (group_bist_value[1]),
    .bist_enable       (mem_bist_enable[3]),
    .bist_memory_enable(mem_bist_memory_enable[3]),
    .bist_write        (mem_bist_write[3]),
    .bist_read         (mem_bist_read[3]),
    .bist_addr         (mem_bist_addr[3]),
    .bist_wdata        (mem_bist_wdata[3]),
    .bist_wmask        (mem_bist_wmask[3]),
    .rdata             (mem_rdata[3]),
    .fail              (collar_fail[5])
  );

  jbd_bist_collar u_collar_gray2 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (group_bist_enable[1]),
    .memory_enable_in  (group_bist_memory_enable[1]),
    .write_in          (group_bist_write[1]),
    .read_in           (group_bist_read[1]),
    .addr_in           (group_bist_addr[1]),
    .value_in          (group_bist_value[1]),
    .bist_enable       (mem_bist_enable[4]),
    .bist_memory_enable(mem_bist_memory_enable[4]),
    .bist_write        (mem_bist_write[4]),
    .bist_read         (mem_bist_read[4]),
    .bist_addr         (mem_bist_addr[4]),
    .bist_wdata        (mem_bist_wdata[4]),
    .bist_wmask        (mem_bist_wmask[4]),
    .rdata             (mem_rdata[4]),
    .fail              (collar_fail[6])
  );

  jbd_bist_collar u_collar_gray3 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (group_bist_enable[1]),
    .memory_enable_in  (group_bist_memory_enable[1]),
    .write_in          (group_bist_write[1]),
    .read_in           (group_bist_read[1]),
    .addr_in           (group_bist_addr[1]),
    .value_in          (group_bist_value[1]),
    .bist_enable       (mem_bist_enable[5]),
    .bist_memory_enable(mem_bist_memory_enable[5]),
    .bist_write        (mem_bist_write[5]),
    .bist_read         (mem_bist_read[5]),
    .bist_addr         (mem_bist_addr[5]),
    .bist_wdata        (mem_bist_wdata[5]),
    .bist_wmask        (mem_bist_wmask[5]),
    .rdata             (mem_rdata[5]),
    .fail              (collar_fail[7])
  );

  jbd_bist_collar u_collar_band0 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (group_bist_enable[2]),
    .memory_enable_in  (group_bist_memory_enable[2]),
    .write_in          (group_bist_write[2]),
    .read_in           (group_bist_read[2]),
    .addr_in           (group_bist_addr[2]),
    .value_in          (group_bist_value[2]),
    .bist_enable       (mem_bist_enable[6]),
    .bist_memory_enable(mem_bist_memory_enable[6]),
    .bist_write        (mem_bist_write[6]),
    .bist_read         (mem_bist_read[6]),
    .bist_addr         (mem_bist_addr[6]),
    .bist_wdata        (mem_bist_wdata[6]),
    .bist_wmask        (mem_bist_wmask[6]),
    .rdata             (mem_rdata[6]),
    .fail              (collar_fail[8])
  );

  jbd_bist_collar u_collar_band1 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (group_bist_enable[2]),
    .memory_enable_in  (group_bist_memory_enable[2]),
    .write_in          (group_bist_write[2]),
    .read_in           (group_bist_read[2]),
    .addr_in           (group_bist_addr[2]),
    .value_in          (group_bist_value[2]),
    .bist_enable       (mem_bist_enable[7]),
    .bist_memory_enable(mem_bist_memory_enable[7]),
    .bist_write        (mem_bist_write[7]),
    .bist_read         (mem_bist_read[7]),
    .bist_addr         (mem_bist_addr[7]),
    .bist_wdata        (mem_bist_wdata[7]),
    .bist_wmask        (mem_bist_wmask[7]),
    .rdata             (mem_rdata[7]),
    .fail              (collar_fail[9])
  );

  jbd_bist_collar u_collar_band2 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (group_bist_enable[2]),
    .memory_enable_in  (group_bist_memory_enable[2]),
    .write_in          (group_bist_write[2]),
    .read_in           (group_bist_read[2]),
    .addr_in           (group_bist_addr[2]),
    .value_in          (group_bist_value[2]),
    .bist_enable       (mem_bist_enable[8]),
    .bist_memory_enable(mem_bist_memory_enable[8]),
    .bist_write        (mem_bist_write[8]),
    .bist_read         (mem_bist_read[8]),
    .bist_addr         (mem_bist_addr[8]),
    .bist_wdata        (mem_bist_wdata[8]),
    .bist_wmask        (mem_bist_wmask[8]),
    .rdata             (mem_rdata[8]),
    .fail              (collar_fail[10])
  );

  jbd_bist_collar u_collar_band3 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .clear             (bist_clear),
    .enable_in         (group_bist_enable[2]),
    .memory_enable_in  (group_bist_memory_enable[2]),
    .write_in          (group_bist_write[2]),
    .read_in           (group_bist_read[2]),
    .addr_in           (group_bist_addr[2]),
    .value_in          (group_bist_value[2]),
    .bist_enable       (mem_bist_enable[9]),
    .bist_memory_enable(mem_bist_memory_enable[9]),
    .bist_write        (mem_bist_write[9]),
    .bist_read         (mem_bist_read[9]),
    .bist_addr         (mem_bist_addr[9]),
    .bist_wdata        (mem_bist_wdata[9]),
    .bist_wmask        (mem_bist_wmask[9]),
    .rdata             (mem_rdata[9]),
    .fail              (collar_fail[11])
  );

  // MEMORIES
  jbd_sram_ctx u_ctx (
    .clk                 (clk),
    .read_enable         (ctx_read_enable),
    .read_addr           (ctx_read_addr),
    .rdata               (ctx_rdata),
    .write_enable        (ctx_write_enable),
    .write_addr          (ctx_write_addr),
    .wdata               (ctx_wdata),
    .byte_mask           (ctx_byte_mask),
    .a_bist_enable       (ctx_a_bist_enable),
    .a_bist_memory_enable(ctx_a_bist_memory_enable),
    .a_bist_write        (ctx_a_bist_write),
    .a_bist_read         (ctx_a_bist_read),
    .a_bist_addr         (ctx_a_bist_addr),
    .a_bist_wdata        (ctx_a_bist_wdata),
    .a_bist_wmask        (ctx_a_bist_wmask),
    .b_bist_enable       (ctx_b_bist_enable),
    .b_bist_memory_enable(ctx_b_bist_memory_enable),
    .b_bist_write        (ctx_b_bist_write),
    .b_bist_read         (ctx_b_bist_read),
    .b_bist_addr         (ctx_b_bist_addr),
    .b_bist_wdata        (ctx_b_bist_wdata),
    .b_bist_wmask        (ctx_b_bist_wmask),
    .b_rdata             (ctx_b_rdata)
  );

  jbd_sram_512x64 u_pat0 (
    .clk               (clk),
    .enable            (pat_enable[0]),
    .write             (pat_write[0]),
    .read              (~pat_write[0]),
    .addr              (pat_addr[0]),
    .wdata             (decode_pat_wdata[0]),
    .wmask             (decode_pat_wmask[0]),
    .rdata             (mem_rdata[0]),
    .bist_enable       (mem_bist_enable[0]),
    .bist_memory_enable(mem_bist_memory_enable[0]),
    .bist_write        (mem_bist_write[0]),
    .bist_read         (mem_bist_read[0]),
    .bist_addr         (mem_bist_addr[0]),
    .bist_wdata        (mem_bist_wdata[0]),
    .bist_wmask        (mem_bist_wmask[0])
  );

  jbd_sram_512x64 u_pat1 (
    .clk               (clk),
    .enable            (pat_enable[1]),
    .write             (pat_write[1]),
    .read              (~pat_write[1]),
    .addr              (pat_addr[1]),
    .wdata             (decode_pat_wdata[1]),
    .wmask             (decode_pat_wmask[1]),
    .rdata             (mem_rdata[1]),
    .bist_enable       (mem_bist_enable[1]),
    .bist_memory_enable(mem_bist_memory_enable[1]),
    .bist_write        (mem_bist_write[1]),
    .bist_read         (mem_bist_read[1]),
    .bist_addr         (mem_bist_addr[1]),
    .bist_wdata        (mem_bist_wdata[1]),
    .bist_wmask        (mem_bist_wmask[1])
  );

  jbd_sram_512x64 u_gray0 (
    .clk               (clk),
    .enable            (gray_enable[0]),
    .write             (gray_write[0]),
    .read              (~gray_write[0]),
    .addr              (gray_addr[0]),
    .wdata             (decode_gray_wdata[0]),
    .wmask             (decode_gray_wmask[0]),
    .rdata             (mem_rdata[2]),
    .bist_enable       (mem_bist_enable[2]),
    .bist_memory_enable(mem_bist_memory_enable[2]),
    .bist_write        (mem_bist_write[2]),
    .bist_read         (mem_bist_read[2]),
    .bist_addr         (mem_bist_addr[2]),
    .bist_wdata        (mem_bist_wdata[2]),
    .bist_wmask        (mem_bist_wmask[2])
  );

  jbd_sram_512x64 u_gray1 (
    .clk               (clk),
    .enable            (gray_enable[1]),
    .write             (gray_write[1]),
    .read              (~gray_write[1]),
    .addr              (gray_addr[1]),
    .wdata             (decode_gray_wdata[1]),
    .wmask             (decode_gray_wmask[1]),
    .rdata             (mem_rdata[3]),
    .bist_enable       (mem_bist_enable[3]),
    .bist_memory_enable(mem_bist_memory_enable[3]),
    .bist_write        (mem_bist_write[3]),
    .bist_read         (mem_bist_read[3]),
    .bist_addr         (mem_bist_addr[3]),
    .bist_wdata        (mem_bist_wdata[3]),
    .bist_wmask        (mem_bist_wmask[3])
  );

  jbd_sram_512x64 u_gray2 (
    .clk               (clk),
    .enable            (gray_enable[2]),
    .write             (gray_write[2]),
    .read              (~gray_write[2]),
    .addr              (gray_addr[2]),
    .wdata             (decode_gray_wdata[2]),
    .wmask             (decode_gray_wmask[2]),
    .rdata             (mem_rdata[4]),
    .bist_enable       (mem_bist_enable[4]),
    .bist_memory_enable(mem_bist_memory_enable[4]),
    .bist_write        (mem_bist_write[4]),
    .bist_read         (mem_bist_read[4]),
    .bist_addr         (mem_bist_addr[4]),
    .bist_wdata        (mem_bist_wdata[4]),
    .bist_wmask        (mem_bist_wmask[4])
  );

  jbd_sram_512x64 u_gray3 (
    .clk               (clk),
    .enable            (gray_enable[3]),
    .write             (gray_write[3]),
    .read              (~gray_write[3]),
    .addr              (gray_addr[3]),
    .wdata             (decode_gray_wdata[3]),
    .wmask             (decode_gray_wmask[3]),
    .rdata             (mem_rdata[5]),
    .bist_enable       (mem_bist_enable[5]),
    .bist_memory_enable(mem_bist_memory_enable[5]),
    .bist_write        (mem_bist_write[5]),
    .bist_read         (mem_bist_read[5]),
    .bist_addr         (mem_bist_addr[5]),
    .bist_wdata        (mem_bist_wdata[5]),
    .bist_wmask        (mem_bist_wmask[5])
  );

  jbd_sram_512x64 u_band0 (
    .clk               (clk),
    .enable            (band_enable[0]),
    .write             (band_write[0]),
    .read              (~band_write[0]),
    .addr              (band_addr[0]),
    .wdata             (band_wdata[0]),
    .wmask             (band_wmask[0]),
    .rdata             (mem_rdata[6]),
    .bist_enable       (mem_bist_enable[6]),
    .bist_memory_enable(mem_bist_memory_enable[6]),
    .bist_write        (mem_bist_write[6]),
    .bist_read         (mem_bist_read[6]),
    .bist_addr         (mem_bist_addr[6]),
    .bist_wdata        (mem_bist_wdata[6]),
    .bist_wmask        (mem_bist_wmask[6])
  );

  jbd_sram_512x64 u_band1 (
    .clk               (clk),
    .enable            (band_enable[1]),
    .write             (band_write[1]),
    .read              (~band_write[1]),
    .addr              (band_addr[1]),
    .wdata             (band_wdata[1]),
    .wmask             (band_wmask[1]),
    .rdata             (mem_rdata[7]),
    .bist_enable       (mem_bist_enable[7]),
    .bist_memory_enable(mem_bist_memory_enable[7]),
    .bist_write        (mem_bist_write[7]),
    .bist_read         (mem_bist_read[7]),
    .bist_addr         (mem_bist_addr[7]),
    .bist_wdata        (mem_bist_wdata[7]),
    .bist_wmask        (mem_bist_wmask[7])
  );

  jbd_sram_512x64 u_band2 (
    .clk               (clk),
    .enable            (band_enable[2]),
    .write             (band_write[2]),
    .read              (~band_write[2]),
    .addr              (band_addr[2]),
    .wdata             (band_wdata[2]),
    .wmask             (band_wmask[2]),
    .rdata             (mem_rdata[8]),
    .bist_enable       (mem_bist_enable[8]),
    .bist_memory_enable(mem_bist_memory_enable[8]),
    .bist_write        (mem_bist_write[8]),
    .bist_read         (mem_bist_read[8]),
    .bist_addr         (mem_bist_addr[8]),
    .bist_wdata        (mem_bist_wdata[8]),
    .bist_wmask        (mem_bist_wmask[8])
  );

  jbd_sram_512x64 u_band3 (
    .clk               (clk),
    .enable            (band_enable[3]),
    .write             (band_write[3]),
    .read              (~band_write[3]),
    .addr              (band_addr[3]),
    .wdata             (band_wdata[3]),
    .wmask             (band_wmask[3]),
    .rdata             (mem_rdata[9]),
    .bist_enable       (mem_bist_enable[9]),
    .bist_memory_enable(mem_bist_memory_enable[9]),
    .bist_write        (mem_bist_write[9]),
    .bist_read         (mem_bist_read[9]),
    .bist_addr         (mem_bist_addr[9]),
    .bist_wdata        (mem_bist_wdata[9]),
    .bist_wmask        (mem_bist_wmask[9])
  );

  assign pat_rdata[0]  = mem_rdata[0];
  assign pat_rdata[1]  = mem_rdata[1];
  assign gray_rdata[0] = mem_rdata[2];
  assign gray_rdata[1] = mem_rdata[3];
  assign gray_rdata[2] = mem_rdata[4];
  assign gray_rdata[3] = mem_rdata[5];
  assign band_rdata[0] = mem_rdata[6];
  assign band_rdata[1] = mem_rdata[7];
  assign band_rdata[2] = mem_rdata[8];
  assign band_rdata[3] = mem_rdata[9];

  // SPI PORT AND REGISTERS
  logic        request_toggle;
  logic        request_read;
  logic [6:0]  request_addr;
  logic [7:0]  request_wdata;
  logic        ack_toggle;
  logic [7:0]  read_data;
  logic        soft_reset;
  logic        bist_request;
  logic        bist_running;
  logic        event_bist_refused;
  logic        band_clear_pending;

  jbd_spi u_spi (
    .sclk          (sclk_tree),
    .rst_n         (spi_rst_n),
    .frame_rst_n   (spi_frame_rst_n),
    .mosi          (mosi),
    .miso          (miso),
    .request_toggle(request_toggle),
    .request_read  (request_read),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .ack_toggle    (ack_toggle),
    .read_data     (read_data)
  );

  jbd_regs u_regs (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .csn               (csn),
    .spi_reset_flag    (spi_reset_flag),
    .request_toggle    (request_toggle),
    .request_read      (request_read),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .ack_toggle        (ack_toggle),
    .read_data         (read_data),
    .soft_reset        (soft_reset),
    .bist_request      (bist_request),
    .left_margin       (left_margin),
    .top_margin        (top_margin),
    .clearing          (band_clear_pending),
    .page_active       (page_active),
    .decoding          (decoding),
    .rendering         (rendering),
    .bist_running      (bist_running),
    .host_hold         (host_hold_req),
    .dict_valid        (dict_valid),
    .fatal             (fatal),
    .event_fatal       (event_fatal),
    .event_underrun    (event_underrun),
    .event_skipped     (event_skipped),
    .event_clamped     (event_clamped),
    .event_late        (event_late),
    .event_page_done   (event_page_done),
    .event_bist_done   (bist_done),
    .event_bist_refused(event_bist_refused),
    .bist_pass         (bist_pass),
    .bist_done_level   (bist_done_level),
    .line              (line),
    .last_segment_type (last_segment_type),
    .irq               (irq),
    .busy              (busy)
  );

  // SOFT RESET AND BIST START SEQUENCE
  typedef enum logic [2:0] {
    MODE_RUN,
    MODE_SOFT_HOLD,
    MODE_SOFT_FLUSH,
    MODE_SOFT_RELEASE,
    MODE_BIST_HOLD,
    MODE_BIST_CHECK,
    MODE_BIST_RUN,
    MODE_DROP
  } mode_t;

  mode_t mode;
  mode_t mode_next;
  logic  core_idle;
  logic  datapath_started;
  logic  host_block_q;

  assign core_idle = fifo_empty & decode_idle & render_idle & ~page_active;

  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_RUN: begin
        if (soft_reset) begin
          mode_next = MODE_SOFT_HOLD;
        end else if (bist_request) begin
          mode_next = MODE_BIST_HOLD;
        end
      end
      MODE_SOFT_HOLD: begin
        if (host_hold_ack) begin
          mode_next = MODE_SOFT_FLUSH;
        end
      end
      MODE_SOFT_FLUSH: begin
        if (flush_ack && !soft_reset) begin
          mode_next = MODE_SOFT_RELEASE;
        end
      end
      MODE_SOFT_RELEASE: begin
        if (!flush_ack) begin
          mode_next = MODE_DROP;
        end
      end
      MODE_BIST_HOLD: begin
        if (host_hold_ack) begin
          mode_next = MODE_BIST_CHECK;
        end
      end
      MODE_BIST_CHECK: begin
        if (core_idle) begin
          mode_next = MODE_BIST_RUN;
        end else begin
          mode_next = MODE_DROP;
        end
      end
      MODE_BIST_RUN: begin
        if (bist_done) begin
          mode_next = MODE_SOFT_FLUSH;
        end
      end
      default: begin
        if (!host_hold_ack) begin
          mode_next = MODE_RUN;
        end
      end
    endcase
  end

  // A BIST run resets the FIFO read side with the datapath, so it flushes the
  // write side too and leaves through the soft reset release. A SOFT_RESET
  // written during the run then takes effect when the run is done.
  // The hold, flush and datapath reset feed synchronizers or reset pins, so
  // they come straight from flops decoded from the next mode.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      mode               <= MODE_RUN;
      host_hold_req      <= 1'b0;
      flush_req          <= 1'b0;
      datapath_reset_q_n <= 1'b0;
      event_bist_refused <= 1'b0;
    end else begin
      mode               <= mode_next;
      host_hold_req      <= (mode_next != MODE_RUN) && (mode_next != MODE_DROP);
      flush_req          <= (mode_next == MODE_SOFT_FLUSH) || (mode_next == MODE_BIST_RUN);
      datapath_reset_q_n <= (mode_next != MODE_SOFT_FLUSH) && (mode_next != MODE_SOFT_RELEASE) && (mode_next != MODE_BIST_RUN);
      event_bist_refused <= (bist_request && !((mode == MODE_RUN) && !soft_reset)) || ((mode == MODE_BIST_CHECK) && !core_idle);
    end
  end

  assign bist_start   = (mode == MODE_BIST_CHECK) && core_idle;
  assign bist_running = (mode == MODE_BIST_RUN);

  // HOST BLOCK
  // HREADY stays low for the first cycles after the datapath reset ends,
  // until the band clear has started and holds it low itself.
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      datapath_started <= 1'b0;
      host_block_q     <= 1'b1;
    end else begin
      datapath_started <= 1'b1;
      host_block_q     <= fatal | clearing | ~datapath_started;
    end
  end

  assign host_block = host_block_q;

  // BUSY counts the band clear as pending from the datapath reset on.
  assign band_clear_pending = clearing | ~datapath_started;

endmodule
