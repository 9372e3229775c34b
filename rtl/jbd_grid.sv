// Grid walker that issues the halftone cells touching one half-band.
module jbd_grid (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               abort,

  input  logic               region_load,
  input  logic [12:0]        region_x,
  input  logic [15:0]        region_y,
  input  logic [12:0]        region_right,    // min(X + HBW, W), valid after region_load
  input  logic [7:0]         grid_width,
  input  logic [7:0]         grid_height,
  input  logic signed [31:0] grid_x,
  input  logic signed [31:0] grid_y,
  input  logic [15:0]        grid_rx,
  input  logic [15:0]        grid_ry,
  input  logic [8:0]         pattern_count,
  input  logic [4:0]         pattern_width,
  input  logic [4:0]         pattern_height,

  input  logic               job_start,
  input  logic [16:0]        job_row_start,   // page lines drawn, [start, stop)
  input  logic [16:0]        job_row_stop,
  input  logic [16:0]        job_band_top,    // first line of the half-band
  output logic               ready,
  output logic               busy,

  output logic [3:0]         gray_enable,
  output logic [8:0]         gray_addr [4],
  input  logic [63:0]        gray_rdata [4],

  output logic               cell_valid,
  input  logic               cell_ready,
  output logic [7:0]         cell_pattern,
  output logic [3:0]         cell_row_first,
  output logic [3:0]         cell_row_last,
  output logic [5:0]         cell_line,
  output logic [6:0]         cell_word,
  output logic               cell_two,
  output logic [5:0]         cell_first_bit,
  output logic [5:0]         cell_last_bit,
  output logic [5:0]         cell_offset,
  output logic               cell_first_high,

  output logic               event_clamped
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_MULTIPLY,
    STATE_BOUNDS,
    STATE_READY,
    STATE_JOB,
    STATE_ROW,
    STATE_CELL,
    STATE_DRAIN
  } state_t;

  state_t state;

  // REGION PARAMETERS
  logic [12:0]        left;
  logic [15:0]        top;
  logic [6:0]         last_ng;
  logic [6:0]         last_mg;
  logic signed [33:0] origin_x;
  logic signed [33:0] origin_y;
  logic [15:0]        step_x;            // HRX
  logic [15:0]        step_y;            // HRY
  logic [8:0]         patterns;
  logic [4:0]         width;
  logic [4:0]         height;

  // (HGW - 1) * HRY, the drop of y along a grid row
  logic [22:0] row_span;
  logic [22:0] multiplicand;
  logic [6:0]  multiplier;

  logic signed [13:0] right_relative;    // right - X
  logic               has_columns;       // right > X, a region column inside [0, W)
  logic signed [13:0] right_last;        // right - 1
  logic signed [13:0] end_base;          // X + HDPW - 1

  // JOB BOUNDS
  // A cell touches the job when lower_y < cy < upper_y, with cy relative to
  // the region top.
  logic signed [18:0] lower_y;
  logic signed [18:0] upper_y;
  logic [5:0]         band_offset;       // low bits of band top - Y
  logic [3:0]         start_line;
  logic [4:0]         stop_line;

  // WALK
  logic [6:0]         mg;
  logic [6:0]         ng;
  logic signed [33:0] row_x;
  logic signed [33:0] row_y;
  logic signed [33:0] row_y_last;        // y accumulator at ng = HGW - 1
  logic signed [33:0] cell_x;
  logic signed [33:0] cell_y;

  logic signed [25:0] row_top_y;
  logic signed [25:0] row_bottom_y;
  logic signed [25:0] cx;
  logic signed [25:0] cy;
  logic               row_below;
  logic               row_above;
  logic               cell_above;
  logic               cell_right;
  logic               cell_touch;
  logic               row_end;
  logic               walk_stall;

  // CANDIDATE
  logic        candidate_valid;
  logic        candidate_take;
  logic [6:0]  candidate_mg;
  logic [6:0]  candidate_ng;
  logic [12:0] candidate_first;      // first page column drawn
  logic [12:0] candidate_last;       // last page column drawn
  logic [7:0]  candidate_word;       // x / 64, signed
  logic [5:0]  candidate_offset;
  logic [5:0]  candidate_line;

  logic signed [13:0] column_x;
  logic signed [13:0] column_end;

  // GRAY
  logic [63:0] gray_captured [4];
  logic [8:0]  gray_tag [4];
  logic [3:0]  gray_tag_valid;
  logic        gray_wait;
  logic [1:0]  gray_bank;
  logic [8:0]  gray_word;
  logic        gray_hit;
  logic        gray_miss;
  logic [7:0]  gray_value;
  logic        clamp;

  logic [5:0]  first_row;
  logic [5:0]  stop_row;

  // PARAMETER LATCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left     <= '0;
      top      <= '0;
      last_ng  <= '0;
      last_mg  <= '0;
      origin_x <= '0;
      origin_y <= '0;
      step_x   <= '0;
      step_y   <= '0;
      patterns <= 9'd1;
      width    <= 5'd1;
      height   <= 5'd1;
    end else if (region_load) begin
      left     <= region_x;
      top      <= region_y;
      last_ng  <= 7'(grid_width - 8'd1);
      last_mg  <= 7'(grid_height - 8'd1);
      origin_x <= 34'(grid_x);
      origin_y <= 34'(grid_y);
      step_x   <= grid_rx;
      step_y   <= grid_ry;
      patterns <= pattern_count;
      width    <= pattern_width;
      height   <= pattern_height;
    end
  end

  // WALK DECISIONS
  assign row_top_y    = row_y[33:8];
  assign row_bottom_y = row_y_last[33:8];
  assign cx           = cell_x[33:8];
  assign cy           = cell_y[33:8];

  assign row_below  = row_bottom_y >= 26'(upper_y);
  assign row_above  = row_top_y <= 26'(lower_y);
  assign cell_above = cy <= 26'(lower_y);
  assign cell_right = cx >= 26'(right_relative);
  assign cell_touch = ~cell_above & (cy < 26'(upper_y)) & (cx > -26'(signed'({1'b0, width})))
                    & ~cell_right & has_columns;

  // y only falls and x only grows along a row, so once a cell is above the
  // half-band or right of the region the rest of the row is too.
  assign row_end    = cell_above | cell_right | (ng == last_ng);
  assign walk_stall = cell_touch & candidate_valid & ~candidate_take;

  // CANDIDATE COLUMNS
  assign column_x   = signed'({1'b0, left}) + cx[13:0];
  assign column_end = end_base + cx[13:0];

  // STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      row_span       <= '0;
      multiplicand   <= '0;
      multiplier     <= '0;
      right_relative <= '0;
      has_columns    <= 1'b0;
      right_last     <= '0;
      end_base       <= '0;
      lower_y        <= '0;
      upper_y        <= '0;
      band_offset    <= '0;
      start_line     <= '0;
      stop_line      <= '0;
      mg             <= '0;
      ng             <= '0;
      row_x          <= '0;
      row_y          <= '0;
      row_y_last     <= '0;
      cell_x         <= '0;
      cell_y         <= '0;
    end else if (region_load) begin
      state        <= STATE_MULTIPLY;
      row_span     <= '0;
      multiplicand <= {7'd0, grid_ry};
      multiplier   <= 7'(grid_width - 8'd1);
    end else begin
      case (state)
        STATE_MULTIPLY: begin
          if (multiplier[0]) begin
            row_span <= row_span + multiplicand;
          end
          multiplicand <= multiplicand << 1;
          multiplier   <= multiplier >> 1;
          if (multiplier[6:1] == 6'd0) begin
            state <= STATE_BOUNDS;
          end
        end

        STATE_BOUNDS: begin
          right_relative <= signed'({1'b0, region_right}) - signed'({1'b0, left});
          has_columns    <= region_right > left;
          right_last     <= signed'({1'b0, region_right}) - 14'sd1;
          end_base       <= signed'({1'b0, left}) + signed'({9'd0, width}) - 14'sd1;
          state          <= STATE_READY;
        end

        STATE_READY: begin
          if (job_start) begin
            lower_y     <= signed'({2'd0, job_row_start}) - signed'({3'd0, top})
                         - signed'({14'd0, height});
            upper_y     <= signed'({2'd0, job_row_stop}) - signed'({3'd0, top});
            band_offset <= job_band_top[5:0] - top[5:0];
            start_line  <= 4'(job_row_start - job_band_top);
            stop_line   <= 5'(job_row_stop - job_band_top);
            state       <= STATE_JOB;
          end
        end

        STATE_JOB: begin
          mg         <= '0;
          row_x      <= origin_x;
          row_y      <= origin_y;
          row_y_last <= origin_y - signed'({11'd0, row_span});
          state      <= abort ? STATE_DRAIN : STATE_ROW;
        end

        STATE_ROW: begin
          if (abort | row_below) begin
            state <= STATE_DRAIN;
          end else if (row_above) begin
            if (mg == last_mg) begin
              state <= STATE_DRAIN;
            end
            mg         <= mg + 7'd1;
            row_x      <= row_x + signed'({18'd0, step_y});
            row_y      <= row_y + signed'({18'd0, step_x});
            row_y_last <= row_y_last + signed'({18'd0, step_x});
          end else begin
            ng     <= '0;
            cell_x <= row_x;
            cell_y <= row_y;
            state  <= STATE_CELL;
          end
        end

        STATE_CELL: begin
          if (abort) begin
            state <= STATE_DRAIN;
          end else if (!walk_stall) begin
            if (row_end) begin
              if (mg == last_mg) begin
                state <= STATE_DRAIN;
              end else begin
                state <= STATE_ROW;
              end
              mg         <= mg + 7'd1;
              row_x      <= row_x + signed'({18'd0, step_y});
              row_y      <= row_y + signed'({18'd0, step_x});
              row_y_last <= row_y_last + signed'({18'd0, step_x});
            end else begin
              ng     <= ng + 7'd1;
              cell_x <= cell_x + signed'({18'd0, step_x});
              cell_y <= cell_y - signed'({18'd0, step_y});
            end
          end
        end

        STATE_DRAIN: begin
          if (abort | ~candidate_valid) begin
            state <= STATE_READY;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign ready = state == STATE_READY;
  assign busy  = (state == STATE_JOB) | (state == STATE_ROW) | (state == STATE_CELL)
               | (state == STATE_DRAIN);

  // CANDIDATE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid  <= 1'b0;
      candidate_mg     <= '0;
      candidate_ng     <= '0;
      candidate_first  <= '0;
      candidate_last   <= '0;
      candidate_word   <= '0;
      candidate_offset <= '0;
      candidate_line   <= '0;
    end else if (abort | region_load) begin
      candidate_valid <= 1'b0;
    end else if ((state == STATE_CELL) & cell_touch & ~walk_stall) begin
      candidate_valid  <= 1'b1;
      candidate_mg     <= mg;
      candidate_ng     <= ng;
      candidate_first  <= cx[25] ? left : 13'(column_x);
      candidate_last   <= 13'((column_end < right_last) ? column_end : right_last);
      candidate_word   <= column_x[13:6];
      candidate_offset <= column_x[5:0];
      candidate_line   <= cy[5:0] - band_offset;
    end else if (candidate_take) begin
      candidate_valid <= 1'b0;
    end
  end

  // GRAY LOOKUP
  // The capture register of each gray bank doubles as a one-word cache,
  // since the macro keeps its output until the next read.
  assign gray_bank  = candidate_mg[1:0];
  assign gray_word  = {candidate_mg[6:2], candidate_ng[6:3]};
  assign gray_hit   = (patterns == 9'd1)
                    | (gray_tag_valid[gray_bank] & (gray_tag[gray_bank] == gray_word) & ~gray_wait);
  assign gray_miss  = candidate_valid & ~gray_hit & ~gray_wait;
  assign gray_value = (patterns == 9'd1) ? 8'd0
                    : gray_captured[gray_bank][8*candidate_ng[2:0] +: 8];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      gray_enable[b] = gray_miss & (gray_bank == 2'(b));
      gray_addr[b]   = gray_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        gray_captured[b] <= '0;
        gray_tag[b]      <= '0;
      end
      gray_tag_valid <= '0;
      gray_wait      <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        gray_captured[b] <= gray_rdata[b];
      end
      gray_wait <= gray_miss;
      if (region_load) begin
        gray_tag_valid <= '0;
      end else if (gray_miss) begin
        gray_tag_valid[gray_bank] <= 1'b1;
        gray_tag[gray_bank]       <= gray_word;
      end
    end
  end

  // CELL OUTPUT
  // The fetch takes the cell straight from the candidate once its gray value
  // is in the capture register.
  assign cell_valid     = candidate_valid & gray_hit;
  assign candidate_take = cell_valid & cell_ready;
  assign clamp          = {1'b0, gray_value} >= patterns;
  assign first_row      = {2'd0, start_line} - candidate_line;
  assign stop_row       = {1'd0, stop_line} - candidate_line;

  assign cell_pattern    = clamp ? 8'(patterns - 9'd1) : gray_value;
  assign cell_row_first  = 4'(first_row[5] ? 6'd0 : first_row);
  assign cell_row_last   = 4'(((signed'(stop_row) < signed'({1'b0, height})) ? stop_row
                                                                          : {1'b0, height})
                              - 6'd1);
  assign cell_line       = candidate_line;
  assign cell_word       = candidate_first[12:6];
  assign cell_two        = candidate_first[12:6] != candidate_last[12:6];
  assign cell_first_bit  = candidate_first[5:0];
  assign cell_last_bit   = candidate_last[5:0];
  assign cell_offset     = candidate_offset;
  assign cell_first_high = {1'b0, candidate_first[12:6]} != candidate_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_clamped <= 1'b0;
    end else begin
      event_clamped <= candidate_take & clamp;
    end
  end

endmodule
