// Context former for generic-region templates 2 and 3 with speculative next contexts.
module jbd_context (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic               stream_start,   // start of a bitmap wider than 16 pixels
  input  logic               gray_mode,
  input  logic               template3,
  input  logic [12:0]        width,          // 1 to 4096
  input  logic [7:0]         height,         // 1 to 128
  input  logic [3:0]         plane_count,    // 1 to 8
  input  logic [4:0]         pattern_width,
  input  logic [4:0]         pattern_height,
  input  logic [8:0]         chunk_count,
  input  logic               skip_enable,
  input  logic signed [31:0] grid_x,
  input  logic signed [31:0] grid_y,
  input  logic [15:0]        grid_rx,
  input  logic [15:0]        grid_ry,
  input  logic [15:0]        region_width,
  input  logic [15:0]        region_height,

  output logic               cand_valid,
  output logic               cand_spec,
  output logic [9:0]         cand_context,
  output logic [9:0]         cand_flip,
  input  logic               issue,
  input  logic               decision_valid,
  input  logic               decision,

  output logic               pixel_valid,
  output logic               pixel_value,
  input  logic               pixel_ready,

  input  logic [19:0]        progress,
  output logic [1:0]         fetch_valid,
  output logic [1:0][1:0]    fetch_bank,
  output logic [1:0][8:0]    fetch_addr,
  output logic [1:0][2:0]    fetch_plane_bit,
  output logic [1:0]         fetch_first,
  output logic [1:0][1:0]    fetch_field,
  input  logic [1:0]         fetch_grant,
  input  logic [1:0][15:0]   pat_field,
  input  logic [3:0][7:0]    gray_raw,

  output logic               done
);

  typedef enum logic [1:0] {
    IDLE,
    PRIME,
    RUN,
    FINISHED
  } state_t;

  state_t      state;

  // BITMAP SHAPE
  logic        history_mode;       // width <= 16: previous rows come from the history
  logic [11:0] last_column;
  logic [5:0]  row1_distance [6];  // columns x-3 to x+2
  logic [5:0]  row2_distance [3];  // columns x-1 to x+1
  logic [7:0]  rows_minus_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column    <= 12'd0;
      rows_minus_one <= 8'd0;
      history_mode   <= 1'b0;
      for (int k = 0; k < 6; k++) begin
        row1_distance[k] <= 6'd0;
      end
      for (int k = 0; k < 3; k++) begin
        row2_distance[k] <= 6'd0;
      end
    end else if (start) begin
      last_column    <= 12'(width - 13'd1);
      rows_minus_one <= height - 8'd1;
      history_mode   <= (width <= 13'd16);
      for (int k = 0; k < 6; k++) begin
        row1_distance[k] <= (width + 13'd3 > 13'(k)) ? 6'(width + 13'd3 - 13'(k)) : 6'd0;
      end
      for (int k = 0; k < 3; k++) begin
        row2_distance[k] <= 6'({width, 1'b0} + 14'd1 - 14'(k));
      end
    end
  end

  // POSITION OF THE NEXT PIXEL
  logic [11:0] x;
  logic [11:0] columns_left;
  logic [7:0]  y;
  logic [3:0]  plane;
  logic        at_end;
  logic        first;

  // HISTORY
  // history[i] is the pixel i + 2 places before the next one in raster
  // order; the pixel just before it is held apart because it may still be
  // in the decoder.
  logic [31:0] history;
  logic        last_known;
  logic        last_value;
  logic [5:0]  row1_window;        // columns x-3 to x+2 of row y-1
  logic [2:0]  row2_window;        // columns x-1 to x+1 of row y-2

  // ROW STREAMS
  logic        row2_used;
  logic        lead1;
  logic        lead1_valid;
  logic        lead2;
  logic        lead2_valid;
  logic        streams_ready;
  logic        advance;

  assign row2_used = ~template3;
  assign streams_ready = history_mode | (lead1_valid & (lead2_valid | ~row2_used));

  logic [7:0]  rows_minus_two;
  logic [13:0] width14;

  assign rows_minus_two = (height > 8'd2) ? height - 8'd2 : 8'd0;
  assign width14 = {1'b0, width};

  jbd_row_stream u_row1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (stream_start),
    .gray_mode        (gray_mode),
    .plane_count      (plane_count),
    .data_rows        (rows_minus_one),
    .chunk_count      (chunk_count),
    .chunk_width      (gray_mode ? 5'd8 : pattern_width),
    .last_width       (gray_mode ? ((width[2:0] == 3'd0) ? 5'd8 : {2'd0, width[2:0]}) : pattern_width),
    .first_zeros      (width14 - 14'd3),
    .plane_zeros      (width14),
    .pop              (advance & ~history_mode),
    .lead             (lead1),
    .lead_valid       (lead1_valid),
    .progress         (progress),
    .request          (fetch_valid[0]),
    .request_bank     (fetch_bank[0]),
    .request_addr     (fetch_addr[0]),
    .request_plane_bit(fetch_plane_bit[0]),
    .request_first    (fetch_first[0]),
    .request_field    (fetch_field[0]),
    .grant            (fetch_grant[0]),
    .pat_field        (pat_field),
    .gray_raw         (gray_raw)
  );

  jbd_row_stream u_row2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (stream_start & ~template3),
    .gray_mode        (gray_mode),
    .plane_count      (plane_count),
    .data_rows        (rows_minus_two),
    .chunk_count      (chunk_count),
    .chunk_width      (gray_mode ? 5'd8 : pattern_width),
    .last_width       (gray_mode ? ((width[2:0] == 3'd0) ? 5'd8 : {2'd0, width[2:0]}) : pattern_width),
    .first_zeros      ({width14[12:0], 1'b0} - 14'd2),
    .plane_zeros      ({width14[12:0], 1'b0}),
    .pop              (advance & ~history_mode & row2_used),
    .lead             (lead2),
    .lead_valid       (lead2_valid),
    .progress         (progress),
    .request          (fetch_valid[1]),
    .request_bank     (fetch_bank[1]),
    .request_addr     (fetch_addr[1]),
    .request_plane_bit(fetch_plane_bit[1]),
    .request_first    (fetch_first[1]),
    .request_field    (fetch_field[1]),
    .grant            (fetch_grant[1]),
    .pat_field        (pat_field),
    .gray_raw         (gray_raw)
  );

  // SKIPPED CELLS
  // The walker runs one cell ahead of the next pixel; skip_next belongs to
  // the cell after it.
  logic signed [32:0] cell_x;
  logic signed [32:0] cell_y;
  logic signed [32:0] line_x;
  logic signed [32:0] line_y;
  logic [6:0]  walk_column;
  logic [6:0]  walk_row;
  logic        skip_current;
  logic        skip_next;
  logic signed [24:0] cell_left;
  logic signed [24:0] cell_top;
  logic        walk_row_end;
  logic        walk_last_row;
  logic        walk_grid_end;

  assign cell_left = cell_x[32:8];
  assign cell_top = cell_y[32:8];
  assign walk_grid_end = walk_row_end & walk_last_row;

  always_comb begin
    skip_next = 1'b0;
    if (gray_mode & skip_enable) begin
      if (cell_left + $signed({20'd0, pattern_width}) <= 25'sd0) begin
        skip_next = 1'b1;
      end
      if (cell_left >= $signed({9'd0, region_width})) begin
        skip_next = 1'b1;
      end
      if (cell_top + $signed({20'd0, pattern_height}) <= 25'sd0) begin
        skip_next = 1'b1;
      end
      if (cell_top >= $signed({9'd0, region_height})) begin
        skip_next = 1'b1;
      end
    end
  end

  // SKIP QUEUE
  // The walker fills a two-entry queue of skip flags and the pixel position
  // takes them out. The walker steps whenever the queue has room, so its
  // wide accumulators are enabled from registers and never from the decoder.
  logic       walk_step;
  logic [1:0] skip_queue;          // [0] belongs to the next pixel
  logic [1:0] skip_count;

  assign walk_step = (state != IDLE) & ~start & (skip_count != 2'd2);
  assign skip_current = skip_queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_queue <= 2'd0;
      skip_count <= 2'd0;
    end else if (start) begin
      skip_count <= 2'd0;
    end else if (walk_step & advance) begin
      if (skip_count[0]) begin
        skip_queue[0] <= skip_next;
      end else begin
        skip_queue[0] <= skip_queue[1];
        skip_queue[1] <= skip_next;
      end
    end else if (walk_step) begin
      skip_queue[skip_count[0]] <= skip_next;
      skip_count <= skip_count + 2'd1;
    end else if (advance) begin
      skip_queue[0] <= skip_queue[1];
      skip_count <= skip_count - 2'd1;
    end
  end

  // The row-end flags belong to the cell in the accumulators and are
  // registered because they select all four accumulators.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_x        <= 33'sd0;
      cell_y        <= 33'sd0;
      line_x        <= 33'sd0;
      line_y        <= 33'sd0;
      walk_column   <= 7'd0;
      walk_row      <= 7'd0;
      walk_row_end  <= 1'b0;
      walk_last_row <= 1'b0;
    end else if (start) begin
      cell_x        <= 33'(grid_x);
      cell_y        <= 33'(grid_y);
      line_x        <= 33'(grid_x);
      line_y        <= 33'(grid_y);
      walk_column   <= 7'd0;
      walk_row      <= 7'd0;
      walk_row_end  <= (width == 13'd1);
      walk_last_row <= (height == 8'd1);
    end else if (walk_step) begin
      if (walk_grid_end) begin
        cell_x        <= 33'(grid_x);
        cell_y        <= 33'(grid_y);
        line_x        <= 33'(grid_x);
        line_y        <= 33'(grid_y);
        walk_column   <= 7'd0;
        walk_row      <= 7'd0;
        walk_row_end  <= (last_column == 12'd0);
        walk_last_row <= (rows_minus_one == 8'd0);
      end else if (walk_row_end) begin
        cell_x        <= line_x + $signed({17'd0, grid_ry});
        cell_y        <= line_y + $signed({17'd0, grid_rx});
        line_x        <= line_x + $signed({17'd0, grid_ry});
        line_y        <= line_y + $signed({17'd0, grid_rx});
        walk_column   <= 7'd0;
        walk_row      <= walk_row + 7'd1;
        walk_row_end  <= (last_column == 12'd0);
        walk_last_row <= ({1'b0, walk_row} + 8'd1 == rows_minus_one);
      end else begin
        cell_x       <= cell_x + $signed({17'd0, grid_rx});
        cell_y       <= cell_y - $signed({17'd0, grid_ry});
        walk_column  <= walk_column + 7'd1;
        walk_row_end <= ({5'd0, walk_column} + 12'd1 == last_column);
      end
    end
  end

  // ADVANCE
  logic        last_resolved;
  logic        last_now;
  logic        step_ready;
  logic        walk;
  logic        flush;

  assign last_resolved = last_known | decision_valid;
  assign last_now = last_known ? last_value : decision;
  assign step_ready = (state == RUN) & ~at_end & streams_ready & pixel_ready;
  assign walk = step_ready & skip_current & last_resolved;
  assign advance = issue | walk;
  assign flush = (state == RUN) & at_end & last_resolved & pixel_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      x            <= 12'd0;
      columns_left <= 12'd0;
      y            <= 8'd0;
      plane        <= 4'd0;
      at_end       <= 1'b0;
      first        <= 1'b1;
      history      <= 32'd0;
      last_known   <= 1'b1;
      last_value   <= 1'b0;
      row1_window  <= 6'd0;
      row2_window  <= 3'd0;
      pixel_valid  <= 1'b0;
      pixel_value  <= 1'b0;
    end else if (start) begin
      state        <= PRIME;
      x            <= 12'd0;
      columns_left <= 12'(width - 13'd1);
      y            <= 8'd0;
      plane        <= 4'd0;
      at_end       <= 1'b0;
      first        <= 1'b1;
      history      <= 32'd0;
      last_known   <= 1'b1;
      last_value   <= 1'b0;
      row1_window  <= 6'd0;
      row2_window  <= 3'd0;
      pixel_valid  <= 1'b0;
    end else begin
      pixel_valid <= 1'b0;
      if (state == PRIME) begin
        state <= RUN;
      end

      if (advance) begin
        pixel_valid <= ~first;
        pixel_value <= last_now;
        first       <= 1'b0;
        history     <= {history[30:0], last_now};
        last_known  <= skip_current;
        last_value  <= 1'b0;
        row1_window <= {lead1, row1_window[5:1]};
        row2_window <= {lead2, row2_window[2:1]};
        if (columns_left == 12'd0) begin
          x            <= 12'd0;
          columns_left <= last_column;
          if (y == rows_minus_one) begin
            y <= 8'd0;
            if (plane == plane_count - 4'd1) begin
              at_end <= 1'b1;
            end else begin
              plane <= plane + 4'd1;
            end
          end else begin
            y <= y + 8'd1;
          end
        end else begin
          x            <= x + 12'd1;
          columns_left <= columns_left - 12'd1;
        end
      end else if (flush) begin
        pixel_valid <= 1'b1;
        pixel_value <= last_now;
        last_known  <= 1'b1;
        state       <= FINISHED;
      end else if (decision_valid) begin
        last_known <= 1'b1;
        last_value <= decision;
      end
    end
  end

  assign done = (state == FINISHED);

  // TEMPLATE PIXELS
  logic [33:0] ext;                // ext[d]: pixel d places before the next one
  logic        x_ge1;
  logic        x_ge2;
  logic        x_ge3;
  logic        x_ge4;
  logic        x_ge_pattern;
  logic        left_ge1;
  logic        left_ge2;
  logic        y_ge1;
  logic        y_ge2;
  logic [5:0]  column_ok;          // columns x-3 to x+2 inside the bitmap
  logic [5:0]  row1;
  logic [5:3]  row1_spec;          // row y-1 columns x to x+2 that are the pixel just before
  logic [2:0]  row2;
  logic        at_pixel;
  logic        at_spec;
  logic [3:0]  current;

  assign ext = {history, last_known & last_value, 1'b0};

  assign x_ge1 = (x != 12'd0);
  assign x_ge2 = (x[11:1] != 11'd0);
  assign x_ge3 = (x >= 12'd3);
  assign x_ge4 = (x[11:2] != 10'd0);
  assign x_ge_pattern = (x >= {7'd0, pattern_width});
  assign left_ge1 = (columns_left != 12'd0);
  assign left_ge2 = (columns_left[11:1] != 11'd0);
  assign y_ge1 = (y != 8'd0);
  assign y_ge2 = (y[7:1] != 7'd0);
  assign column_ok = {left_ge2, left_ge1, 1'b1, x_ge1, x_ge2, x_ge3};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (history_mode) begin
        row1[k] = ext[row1_distance[k]] & y_ge1 & column_ok[k];
      end else begin
        row1[k] = row1_window[k] & y_ge1 & column_ok[k];
      end
    end
    for (int k = 3; k < 6; k++) begin
      row1_spec[k] = history_mode & (row1_distance[k] == 6'd1) & y_ge1 & column_ok[k];
    end
    for (int k = 0; k < 3; k++) begin
      if (history_mode) begin
        row2[k] = ext[row2_distance[k]] & y_ge2 & column_ok[k + 2];
      end else begin
        row2[k] = row2_window[k] & y_ge2 & column_ok[k + 2];
      end
    end
  end

  assign current = {ext[4] & x_ge4, ext[3] & x_ge3, ext[2] & x_ge2, ext[1] & x_ge1};
  assign at_pixel = gray_mode ? row1[5] : (ext[{1'b0, pattern_width}] & x_ge_pattern);
  assign at_spec = gray_mode ? row1_spec[5] : ((pattern_width == 5'd1) & x_ge1);

  // CANDIDATES
  // Only context bits 0 and 2 to 6 can hold the pixel just before, so the
  // flip mask keeps the others at 0 and the decoder's address logic shrinks.
  logic [9:0]  context_base;
  logic [5:0]  flip_next;          // context bits 6 to 2 and 0
  logic [5:0]  flip_bits;
  logic        cand_fresh;

  always_comb begin
    if (template3) begin
      context_base = {row1[0], row1[1], row1[2], row1[3], row1[4], at_pixel, current[3], current[2], current[1], current[0]};
      flip_next    = {row1_spec[3], row1_spec[4], at_spec, 2'd0, x_ge1};
    end else begin
      context_base = {row2[0], row2[1], row2[2], row1[1], row1[2], row1[3], row1[4], at_pixel, current[1], current[0]};
      flip_next    = {2'd0, row1_spec[3], row1_spec[4], at_spec, x_ge1};
    end
    if (last_known) begin
      flip_next = 6'd0;
    end
  end

  assign cand_flip = {3'd0, flip_bits[5:1], 1'b0, flip_bits[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_context <= 10'd0;
      flip_bits    <= 6'd0;
      cand_spec    <= 1'b0;
      cand_fresh   <= 1'b0;
    end else begin
      cand_context <= context_base;
      flip_bits    <= flip_next;
      cand_spec    <= ~last_known;
      cand_fresh   <= ~advance & ~start & (state == RUN);
    end
  end

  assign cand_valid = cand_fresh & step_ready & ~skip_current;

endmodule
