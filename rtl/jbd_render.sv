// Render unit that composes halftone regions into half-bands and drains them to the video port.
module jbd_render
  import jbd_pkg::LANES;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dotclk_rst_n,     // RSTn only, keeps DOTCLK running
  input  logic               test_mode,

  // COMMAND CHANNEL
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [1:0]         cmd_kind,
  input  logic [12:0]        page_width,
  input  logic [15:0]        page_height,
  input  logic               page_height_known,
  input  logic               page_default,
  input  logic [15:0]        stripe_end_row,
  input  logic [15:0]        region_x,
  input  logic [15:0]        region_y,
  input  logic [15:0]        region_width,
  input  logic [15:0]        region_height,
  input  logic [2:0]         region_external_op,
  input  logic [2:0]         region_combop,
  input  logic               region_defpixel,
  input  logic [7:0]         grid_width,
  input  logic [7:0]         grid_height,
  input  logic signed [31:0] grid_x,
  input  logic signed [31:0] grid_y,
  input  logic [15:0]        grid_rx,
  input  logic [15:0]        grid_ry,
  input  logic [8:0]         pattern_count,
  input  logic [4:0]         pattern_width,
  input  logic [4:0]         pattern_height,

  output logic               render_busy,
  output logic               clearing,

  // PATTERN MEMORY
  output logic [1:0]         pat_enable,
  output logic [8:0]         pat_addr [2],
  input  logic [63:0]        pat_rdata [2],

  // GRAY MEMORY
  output logic [3:0]         gray_enable,
  output logic [8:0]         gray_addr [4],
  input  logic [63:0]        gray_rdata [4],

  // BAND MEMORY
  output logic [3:0]         band_enable,
  output logic [3:0]         band_write,
  output logic [8:0]         band_addr [4],
  output logic [63:0]        band_wdata [4],
  output logic [63:0]        band_wmask [4],
  input  logic [63:0]        band_rdata [4],

  // VIDEO
  input  logic [11:0]        left_margin,
  input  logic [11:0]        top_margin,
  input  logic               hsync,
  input  logic               top,
  output logic               vdo,
  output logic               dotclk,
  output logic               lvalid,

  // STATUS
  output logic               page_active,
  output logic               rendering,
  output logic               idle,
  output logic               event_underrun,
  output logic               event_late,
  output logic               event_clamped,
  output logic               event_page_done,
  output logic [15:0]        line
);

  // SEQUENCER SIGNALS
  logic        read_slot;
  logic        page_start;
  logic [12:0] width;
  logic [15:0] height;
  logic        height_known;
  logic [12:0] closed_count;
  logic [12:0] drained_count;
  logic        abandon;
  logic [12:0] abandon_band;
  logic        region_load;
  logic [12:0] region_right;
  logic        job_start;
  logic [16:0] job_row_start;
  logic [16:0] job_row_stop;
  logic [16:0] job_band_top;
  logic        grid_ready;
  logic        grid_busy;
  logic        pipeline_idle;
  logic        buffer;
  logic [3:0]  truth_table;
  logic        abort;

  // FILL SIGNALS
  logic        fill_start;
  logic [8:0]  fill_base;
  logic [4:0]  fill_row_first;
  logic [4:0]  fill_row_stop;
  logic [6:0]  fill_word_first;
  logic [6:0]  fill_word_last;
  logic [5:0]  fill_bit_first;
  logic [5:0]  fill_bit_last;
  logic        fill_value;
  logic        fill_busy;
  logic [3:0]  fill_write;
  logic [8:0]  fill_addr;
  logic [63:0] fill_mask;
  logic        fill_data;

  // CELL SIGNALS
  logic        cell_valid;
  logic        cell_ready;
  logic [7:0]  cell_pattern;
  logic [3:0]  cell_row_first;
  logic [3:0]  cell_row_last;
  logic [5:0]  cell_line;
  logic [6:0]  cell_word;
  logic        cell_two;
  logic [5:0]  cell_first_bit;
  logic [5:0]  cell_last_bit;
  logic [5:0]  cell_offset;
  logic        cell_first_high;
  logic        fetch_idle;

  // LANE SIGNALS
  logic [LANES-1:0] row_valid;
  logic [1:0]       row_bank [LANES];
  logic [15:0]      row_bits [LANES];
  logic [8:0]       row_addr [LANES];
  logic [LANES-1:0] row_two;
  logic [5:0]       row_first_bit [LANES];
  logic [5:0]       row_last_bit [LANES];
  logic [5:0]       row_offset [LANES];
  logic [LANES-1:0] row_first_high;
  logic [LANES-1:0] row_pop;
  logic [LANES-1:0] row_lock;
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0] lane_write;
  logic [1:0]       lane_bank [LANES];
  logic [8:0]       lane_addr [LANES];
  logic [63:0]      lane_wdata [LANES];
  logic [LANES-1:0] lane_busy;

  // BANK SIGNALS
  logic [3:0]  drain_read;
  logic [8:0]  drain_addr;
  logic [63:0] captured [4];

  assign pipeline_idle = ~grid_busy & fetch_idle & ~(|lane_busy);

  // HALF-BAND SEQUENCER
  jbd_band_ctrl u_band_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .render_busy       (render_busy),
    .rendering         (rendering),
    .idle              (idle),
    .clearing          (clearing),
    .event_late        (event_late),
    .read_slot         (read_slot),
    .page_start        (page_start),
    .width             (width),
    .height            (height),
    .height_known      (height_known),
    .closed_count      (closed_count),
    .drain_page_active (page_active),
    .drained_count     (drained_count),
    .abandon           (abandon),
    .abandon_band      (abandon_band),
    .region_load       (region_load),
    .region_right      (region_right),
    .job_start         (job_start),
    .job_row_start     (job_row_start),
    .job_row_stop      (job_row_stop),
    .job_band_top      (job_band_top),
    .grid_ready        (grid_ready),
    .pipeline_idle     (pipeline_idle),
    .buffer            (buffer),
    .truth_table       (truth_table),
    .abort             (abort),
    .fill_start        (fill_start),
    .fill_base         (fill_base),
    .fill_row_first    (fill_row_first),
    .fill_row_stop     (fill_row_stop),
    .fill_word_first   (fill_word_first),
    .fill_word_last    (fill_word_last),
    .fill_bit_first    (fill_bit_first),
    .fill_bit_last     (fill_bit_last),
    .fill_value        (fill_value),
    .fill_busy         (fill_busy)
  );

  // FILL ENGINE
  jbd_band_fill u_band_fill (
    .clk       (clk),
    .rst_n     (rst_n),
    .abort     (abort),
    .start     (fill_start),
    .base      (fill_base),
    .row_first (fill_row_first),
    .row_stop  (fill_row_stop),
    .word_first(fill_word_first),
    .word_last (fill_word_last),
    .bit_first (fill_bit_first),
    .bit_last  (fill_bit_last),
    .value     (fill_value),
    .drain_read(drain_read),
    .fill_write(fill_write),
    .fill_addr (fill_addr),
    .fill_mask (fill_mask),
    .fill_value(fill_data),
    .busy      (fill_busy)
  );

  // GRID
  jbd_grid u_grid (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (abort),
    .region_load    (region_load),
    .region_x       (region_x[12:0]),
    .region_y       (region_y),
    .region_right   (region_right),
    .grid_width     (grid_width),
    .grid_height    (grid_height),
    .grid_x         (grid_x),
    .grid_y         (grid_y),
    .grid_rx        (grid_rx),
    .grid_ry        (grid_ry),
    .pattern_count  (pattern_count),
    .pattern_width  (pattern_width),
    .pattern_height (pattern_height),
    .job_start      (job_start),
    .job_row_start  (job_row_start),
    .job_row_stop   (job_row_stop),
    .job_band_top   (job_band_top),
    .ready          (grid_ready),
    .busy           (grid_busy),
    .gray_enable    (gray_enable),
    .gray_addr      (gray_addr),
    .gray_rdata     (gray_rdata),
    .cell_valid     (cell_valid),
    .cell_ready     (cell_ready),
    .cell_pattern   (cell_pattern),
    .cell_row_first (cell_row_first),
    .cell_row_last  (cell_row_last),
    .cell_line      (cell_line),
    .cell_word      (cell_word),
    .cell_two       (cell_two),
    .cell_first_bit (cell_first_bit),
    .cell_last_bit  (cell_last_bit),
    .cell_offset    (cell_offset),
    .cell_first_high(cell_first_high),
    .event_clamped  (event_clamped)
  );

  // PATTERN FETCH
  jbd_pattern_fetch u_pattern_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (abort),
    .buffer         (buffer),
    .cell_valid     (cell_valid),
    .cell_ready     (cell_ready),
    .cell_pattern   (cell_pattern),
    .cell_row_first (cell_row_first),
    .cell_row_last  (cell_row_last),
    .cell_line      (cell_line),
    .cell_word      (cell_word),
    .cell_two       (cell_two),
    .cell_first_bit (cell_first_bit),
    .cell_last_bit  (cell_last_bit),
    .cell_offset    (cell_offset),
    .cell_first_high(cell_first_high),
    .pat_enable     (pat_enable),
    .pat_addr       (pat_addr),
    .pat_rdata      (pat_rdata),
    .row_valid      (row_valid),
    .row_bank       (row_bank),
    .row_bits       (row_bits),
    .row_addr       (row_addr),
    .row_two        (row_two),
    .row_first_bit  (row_first_bit),
    .row_last_bit   (row_last_bit),
    .row_offset     (row_offset),
    .row_first_high (row_first_high),
    .row_pop        (row_pop),
    .row_lock       (row_lock),
    .idle           (fetch_idle)
  );

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : lanes
    localparam int SECOND = k + LANES;

    jbd_lane #(.INDEX(k)) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .read_slot     (read_slot),
      .drain_read    (drain_read),
      .fill_busy     (fill_busy),
      .abort         (abort),
      .truth_table   (truth_table),
      .row_valid     (row_valid[k]),
      .row_bank      (row_bank[k]),
      .row_bits      (row_bits[k]),
      .row_addr      (row_addr[k]),
      .row_two       (row_two[k]),
      .row_first_bit (row_first_bit[k]),
      .row_last_bit  (row_last_bit[k]),
      .row_offset    (row_offset[k]),
      .row_first_high(row_first_high[k]),
      .row_pop       (row_pop[k]),
      .row_lock      (row_lock[k]),
      .lane_read     (lane_read[k]),
      .lane_write    (lane_write[k]),
      .lane_bank     (lane_bank[k]),
      .lane_addr     (lane_addr[k]),
      .lane_wdata    (lane_wdata[k]),
      .captured_first (captured[k]),
      .captured_second(SECOND < 4 ? captured[SECOND % 4] : '0),
      .busy          (lane_busy[k])
    );
  end

  // BAND PORTS
  // Bank b belongs to lane b % LANES.
  for (genvar b = 0; b < 4; b++) begin : banks
    localparam int OWNER = b % LANES;

    jbd_band_port u_band_port (
      .clk        (clk),
      .rst_n      (rst_n),
      .drain_read (drain_read[b]),
      .drain_addr (drain_addr),
      .fill_write (fill_write[b]),
      .fill_addr  (fill_addr),
      .fill_value (fill_data),
      .fill_mask  (fill_mask),
      .lane_read  (lane_read[OWNER] & (lane_bank[OWNER] == 2'(b))),
      .lane_write (lane_write[OWNER] & (lane_bank[OWNER] == 2'(b))),
      .lane_addr  (lane_addr[OWNER]),
      .lane_wdata (lane_wdata[OWNER]),
      .band_enable(band_enable[b]),
      .band_write (band_write[b]),
      .band_addr  (band_addr[b]),
      .band_wdata (band_wdata[b]),
      .band_wmask (band_wmask[b]),
      .band_rdata (band_rdata[b]),
      .captured   (captured[b])
    );
  end

  // DRAIN
  jbd_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .dotclk_rst_n   (dotclk_rst_n),
    .read_slot      (read_slot),
    .page_start     (page_start),
    .width          (width),
    .height         (height),
    .height_known   (height_known),
    .closed_count   (closed_count),
    .left_margin    (left_margin),
    .top_margin     (top_margin),
    .hsync          (hsync),
    .top            (top),
    .drain_read     (drain_read),
    .drain_addr     (drain_addr),
    .captured       (captured),
    .page_active    (page_active),
    .drained_count  (drained_count),
    .abandon        (abandon),
    .abandon_band   (abandon_band),
    .event_underrun (event_underrun),
    .event_page_done(event_page_done),
    .line           (line),
    .vdo            (vdo),
    .lvalid         (lvalid),
    .dotclk         (dotclk)
  );

endmodule
