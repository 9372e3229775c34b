// Decode group: segment parser, MQ decoder, context former and memory writers.
module jbd_decode (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [7:0]         fifo_data,
  input  logic               fifo_valid,
  output logic               fifo_pop,

  output logic               cmd_valid,
  input  logic               cmd_ready,
  output logic [1:0]         cmd_kind,
  output logic [12:0]        page_width,
  output logic [15:0]        page_height,
  output logic               page_height_known,
  output logic               page_default,
  output logic [15:0]        stripe_end_row,
  output logic [15:0]        region_x,
  output logic [15:0]        region_y,
  output logic [15:0]        region_width,
  output logic [15:0]        region_height,
  output logic [2:0]         region_external_op,
  output logic [2:0]         region_combop,
  output logic               region_defpixel,
  output logic [7:0]         grid_width,
  output logic [7:0]         grid_height,
  output logic signed [31:0] grid_x,
  output logic signed [31:0] grid_y,
  output logic [15:0]        grid_rx,
  output logic [15:0]        grid_ry,
  output logic [8:0]         pattern_count,
  output logic [4:0]         pattern_width,
  output logic [4:0]         pattern_height,
  input  logic               render_busy,

  output logic [1:0]         pat_enable,
  output logic [1:0]         pat_write,
  output logic [8:0]         pat_addr [2],
  output logic [63:0]        pat_wdata [2],
  output logic [63:0]        pat_wmask [2],
  input  logic [63:0]        pat_rdata [2],
  output logic [3:0]         gray_enable,
  output logic [3:0]         gray_write,
  output logic [8:0]         gray_addr [4],
  output logic [63:0]        gray_wdata [4],
  output logic [63:0]        gray_wmask [4],
  input  logic [63:0]        gray_rdata [4],

  output logic               ctx_read_enable,
  output logic [7:0]         ctx_read_addr,
  input  logic [31:0]        ctx_rdata,
  output logic               ctx_write_enable,
  output logic [7:0]         ctx_write_addr,
  output logic [31:0]        ctx_wdata,
  output logic [3:0]         ctx_byte_mask,

  output logic               decoding,
  output logic               dict_valid,
  output logic               idle,
  output logic               event_fatal,
  output logic               event_skipped,
  output logic               fatal,
  output logic [7:0]         last_segment_type
);

  // PARSER
  logic        decode_start;
  logic        decode_gray;
  logic        decode_clear;
  logic        decode_bitmap_start;
  logic        decode_stream_start;
  logic        decode_template3;
  logic        decode_skip;
  logic [12:0] decode_width;
  logic [7:0]  decode_height;
  logic [3:0]  decode_planes;
  logic [8:0]  decode_chunks;
  logic        decode_done;
  logic        code_valid;
  logic [7:0]  code_data;
  logic        code_take;

  jbd_parser u_parser (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .decode_start      (decode_start),
    .decode_gray       (decode_gray),
    .decode_clear      (decode_clear),
    .decode_bitmap_start(decode_bitmap_start),
    .decode_stream_start(decode_stream_start),
    .decode_template3  (decode_template3),
    .decode_skip       (decode_skip),
    .decode_width      (decode_width),
    .decode_height     (decode_height),
    .decode_planes     (decode_planes),
    .decode_chunks     (decode_chunks),
    .decode_done       (decode_done),
    .code_valid        (code_valid),
    .code_data         (code_data),
    .code_take         (code_take),
    .decoding          (decoding),
    .dict_valid        (dict_valid),
    .idle              (idle),
    .event_fatal       (event_fatal),
    .event_skipped     (event_skipped),
    .fatal             (fatal),
    .last_segment_type (last_segment_type)
  );

  // MQ DECODER
  logic        bitmap_start;
  logic        cand_valid;
  logic        cand_spec;
  logic [9:0]  cand_context;
  logic [9:0]  cand_flip;
  logic        issue;
  logic        decision_valid;
  logic        decision;

  // The parser registers its own copy of this start to spread its fanout.
  assign bitmap_start = decode_bitmap_start;

  jbd_mq_decoder u_mq (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (bitmap_start),
    .byte_valid      (code_valid),
    .byte_data       (code_data),
    .byte_take       (code_take),
    .cand_valid      (cand_valid),
    .cand_spec       (cand_spec),
    .cand_context    (cand_context),
    .cand_flip       (cand_flip),
    .issue           (issue),
    .decision_valid  (decision_valid),
    .decision        (decision),
    .ctx_read_enable (ctx_read_enable),
    .ctx_read_addr   (ctx_read_addr),
    .ctx_rdata       (ctx_rdata),
    .ctx_write_enable(ctx_write_enable),
    .ctx_write_addr  (ctx_write_addr),
    .ctx_wdata       (ctx_wdata),
    .ctx_byte_mask   (ctx_byte_mask)
  );

  // CONTEXT FORMER
  logic              pixel_valid;
  logic              pixel_value;
  logic              pixel_ready;
  logic [19:0]       progress;
  logic [1:0]        fetch_valid;
  logic [1:0][1:0]   fetch_bank;
  logic [1:0][8:0]   fetch_addr;
  logic [1:0][2:0]   fetch_plane_bit;
  logic [1:0]        fetch_first;
  logic [1:0][1:0]   fetch_field;
  logic [1:0]        fetch_grant;
  logic [1:0][15:0]  pat_field;
  logic [3:0][7:0]   gray_raw;
  logic [3:0][7:0]   gray_upper;
  logic              context_done;

  jbd_context u_context (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (bitmap_start),
    .stream_start   (decode_stream_start),
    .gray_mode      (decode_gray),
    .template3      (decode_template3),
    .width          (decode_width),
    .height         (decode_height),
    .plane_count    (decode_planes),
    .pattern_width  (pattern_width),
    .pattern_height (pattern_height),
    .chunk_count    (decode_chunks),
    .skip_enable    (decode_skip),
    .grid_x         (grid_x),
    .grid_y         (grid_y),
    .grid_rx        (grid_rx),
    .grid_ry        (grid_ry),
    .region_width   (region_width),
    .region_height  (region_height),
    .cand_valid     (cand_valid),
    .cand_spec      (cand_spec),
    .cand_context   (cand_context),
    .cand_flip      (cand_flip),
    .issue          (issue),
    .decision_valid (decision_valid),
    .decision       (decision),
    .pixel_valid    (pixel_valid),
    .pixel_value    (pixel_value),
    .pixel_ready    (pixel_ready),
    .progress       (progress),
    .fetch_valid    (fetch_valid),
    .fetch_bank     (fetch_bank),
    .fetch_addr     (fetch_addr),
    .fetch_plane_bit(fetch_plane_bit),
    .fetch_first    (fetch_first),
    .fetch_field    (fetch_field),
    .fetch_grant    (fetch_grant),
    .pat_field      (pat_field),
    .gray_raw       (gray_raw),
    .done           (context_done)
  );

  // PATTERN WRITER
  logic        pattern_write_valid;
  logic        pattern_write_bank;
  logic [8:0]  pattern_write_addr;
  logic [63:0] pattern_write_data;
  logic [63:0] pattern_write_mask;
  logic [19:0] pattern_progress;
  logic        pattern_finished;

  jbd_pattern_writer u_pattern_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (decode_start & ~decode_gray),
    .pattern_width (pattern_width),
    .pattern_height(pattern_height),
    .pattern_count (pattern_count),
    .pixel_valid   (pixel_valid & ~decode_gray),
    .pixel_value   (pixel_value),
    .write_valid   (pattern_write_valid),
    .write_bank    (pattern_write_bank),
    .write_addr    (pattern_write_addr),
    .write_data    (pattern_write_data),
    .write_mask    (pattern_write_mask),
    .progress      (pattern_progress),
    .finished      (pattern_finished)
  );

  // GRAY ACCUMULATOR
  logic        gray_read_valid;
  logic [1:0]  gray_read_bank;
  logic [8:0]  gray_read_addr;
  logic [2:0]  gray_read_plane_bit;
  logic        gray_read_grant;
  logic        gray_write_valid;
  logic [1:0]  gray_write_bank;
  logic [8:0]  gray_write_addr;
  logic [63:0] gray_write_data;
  logic [63:0] gray_write_mask;
  logic [19:0] gray_progress;
  logic        gray_finished;
  logic        gray_pixel_ready;

  jbd_gray_accum u_gray_accum (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (decode_start & decode_gray),
    .clear         (decode_clear),
    .width         (decode_width[7:0]),
    .height        (decode_height),
    .plane_count   (decode_planes),
    .pixel_valid   (pixel_valid & decode_gray),
    .pixel_value   (pixel_value),
    .pixel_ready   (gray_pixel_ready),
    .read_valid    (gray_read_valid),
    .read_bank     (gray_read_bank),
    .read_addr     (gray_read_addr),
    .read_plane_bit(gray_read_plane_bit),
    .read_grant    (gray_read_grant),
    .gray_upper    (gray_upper),
    .write_valid   (gray_write_valid),
    .write_bank    (gray_write_bank),
    .write_addr    (gray_write_addr),
    .write_data    (gray_write_data),
    .write_mask    (gray_write_mask),
    .progress      (gray_progress),
    .finished      (gray_finished)
  );

  assign pixel_ready = ~decode_gray | gray_pixel_ready;
  assign progress = decode_gray ? gray_progress : pattern_progress;

  // The parser raises decode_start for one cycle and only then do the units
  // drop their done flags, so that cycle is masked.
  always_comb begin
    if (decode_start) begin
      decode_done = 1'b0;
    end else if (decode_gray & decode_clear) begin
      decode_done = gray_finished;
    end else if (decode_gray) begin
      decode_done = context_done & gray_finished;
    end else begin
      decode_done = context_done & pattern_finished;
    end
  end

  // MEMORY ACCESS
  jbd_decode_memory u_memory (
    .clk                (clk),
    .rst_n              (rst_n),
    .gray_mode          (decode_gray),
    .fetch_valid        (fetch_valid),
    .fetch_bank         (fetch_bank),
    .fetch_addr         (fetch_addr),
    .fetch_plane_bit    (fetch_plane_bit),
    .fetch_first        (fetch_first),
    .fetch_field        (fetch_field),
    .fetch_grant        (fetch_grant),
    .pattern_write_valid(pattern_write_valid),
    .pattern_write_bank (pattern_write_bank),
    .pattern_write_addr (pattern_write_addr),
    .pattern_write_data (pattern_write_data),
    .pattern_write_mask (pattern_write_mask),
    .gray_read_valid    (gray_read_valid),
    .gray_read_bank     (gray_read_bank),
    .gray_read_addr     (gray_read_addr),
    .gray_read_plane_bit(gray_read_plane_bit),
    .gray_read_grant    (gray_read_grant),
    .gray_write_valid   (gray_write_valid),
    .gray_write_bank    (gray_write_bank),
    .gray_write_addr    (gray_write_addr),
    .gray_write_data    (gray_write_data),
    .gray_write_mask    (gray_write_mask),
    .pat_enable         (pat_enable),
    .pat_write          (pat_write),
    .pat_addr           (pat_addr),
    .pat_wdata          (pat_wdata),
    .pat_wmask          (pat_wmask),
    .pat_rdata          (pat_rdata),
    .gray_enable        (gray_enable),
    .gray_write         (gray_write),
    .gray_addr          (gray_addr),
    .gray_wdata         (gray_wdata),
    .gray_wmask         (gray_wmask),
    .gray_rdata         (gray_rdata),
    .pat_field          (pat_field),
    .gray_raw           (gray_raw),
    .gray_upper         (gray_upper)
  );

endmodule
