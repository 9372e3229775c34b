// Half-band sequencer that takes render commands and opens, fills, composes and closes half-bands.
module jbd_band_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // COMMAND CHANNEL
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_kind,
  input  logic [12:0] page_width,
  input  logic [15:0] page_height,
  input  logic        page_height_known,
  input  logic        page_default,
  input  logic [15:0] stripe_end_row,
  input  logic [15:0] region_x,
  input  logic [15:0] region_y,
  input  logic [15:0] region_width,
  input  logic [15:0] region_height,
  input  logic [2:0]  region_external_op,
  input  logic [2:0]  region_combop,
  input  logic        region_defpixel,

  // STATUS
  output logic        render_busy,
  output logic        rendering,
  output logic        idle,
  output logic        clearing,
  output logic        event_late,
  output logic        read_slot,

  // DRAIN
  output logic        page_start,
  output logic [12:0] width,
  output logic [15:0] height,
  output logic        height_known,
  output logic [12:0] closed_count,
  input  logic        drain_page_active,
  input  logic [12:0] drained_count,
  input  logic        abandon,
  input  logic [12:0] abandon_band,

  // COMPOSITION
  output logic        region_load,
  output logic [12:0] region_right,
  output logic        job_start,
  output logic [16:0] job_row_start,
  output logic [16:0] job_row_stop,
  output logic [16:0] job_band_top,
  input  logic        grid_ready,
  input  logic        pipeline_idle,
  output logic        buffer,
  output logic [3:0]  truth_table,    // new band bit by {old band bit, pattern bit}
  output logic        abort,

  // FILL ENGINE
  output logic        fill_start,
  output logic [8:0]  fill_base,
  output logic [4:0]  fill_row_first,
  output logic [4:0]  fill_row_stop,
  output logic [6:0]  fill_word_first,
  output logic [6:0]  fill_word_last,
  output logic [5:0]  fill_bit_first,
  output logic [5:0]  fill_bit_last,
  output logic        fill_value,
  input  logic        fill_busy
);

  localparam logic [1:0] KIND_PAGE       = 2'd0;
  localparam logic [1:0] KIND_REGION     = 2'd1;
  localparam logic [1:0] KIND_STRIPE_END = 2'd2;
  localparam logic [1:0] KIND_PAGE_END   = 2'd3;

  localparam logic [1:0] TRANSFORM_COPY   = 2'd0;
  localparam logic [1:0] TRANSFORM_INVERT = 2'd1;
  localparam logic [1:0] TRANSFORM_ZERO   = 2'd2;
  localparam logic [1:0] TRANSFORM_ONE    = 2'd3;

  typedef enum logic [3:0] {
    STATE_CLEAR_START,
    STATE_CLEAR_WAIT,
    STATE_IDLE,
    STATE_SETUP,
    STATE_LOOP,
    STATE_OPEN,
    STATE_OPEN_WAIT,
    STATE_FILL,
    STATE_FILL_WAIT,
    STATE_COMPOSE,
    STATE_COMPOSE_WAIT,
    STATE_CLOSE,
    STATE_RECOVER,
    STATE_DONE
  } state_t;

  typedef enum logic [1:0] {
    FILL_NONE,
    FILL_CLEAR_ALL,
    FILL_CLEAR,
    FILL_REGION
  } fill_kind_t;

  state_t      state;
  logic [1:0]  kind;                  // command being processed
  logic        bands_phase;           // region: past the close-through step
  logic        open_for_fill;         // open step leads to the region fill
  logic        page_on;
  logic        page_pixel;
  logic        stripe_seen;
  logic [15:0] stripe_last;           // highest end row of the page
  logic [15:0] stripe_row;            // end row of the command in progress
  logic [15:0] reach_height;          // end of the last half-band a region reached, at most 65535
  logic [15:0] end_height;            // height given to an unknown height at end of page

  // HALF-BAND POSITION
  logic [12:0] next_band;             // first half-band not closed
  logic [16:0] next_line;             // 12 * next_band
  logic [16:0] next_line_end;         // next_line + 12
  logic        band_open;

  // REGION
  logic [15:0] top;
  logic [17:0] bottom;                // min(Y + HBH, page limit)
  logic [12:0] left;
  logic        no_columns;
  logic [3:0]  band_first;            // region rows in the half-band, [first, stop)
  logic [3:0]  band_stop;

  logic        accept;
  logic        abandon_now;
  logic        close_band;
  logic        in_band_work;
  logic        below_limit;
  logic [16:0] stripe_band_last;
  logic [6:0]  word_count;
  logic [17:0] region_bottom;
  logic [16:0] region_end_x;
  logic [17:0] page_limit;
  logic [12:0] right_next;
  logic        region_value;          // f(HDEFPIXEL), the region fill
  logic [1:0]  region_transform;
  logic        default_region;
  logic [3:0]  region_table;
  fill_kind_t  fill_kind;

  // READ SLOTS
  // Band reads go out on alternate cycles so that a lane's write-back three
  // cycles later never meets a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // COMMAND ACCEPT
  assign cmd_ready = (state == STATE_IDLE)
                   & ((cmd_kind != KIND_PAGE) | (~page_on & ~drain_page_active));
  assign accept    = cmd_valid & cmd_ready;

  assign page_limit    = height_known ? {2'd0, height} : 18'h10000;
  assign region_bottom = ({2'd0, region_y} + {2'd0, region_height} < page_limit)
                       ? {2'd0, region_y} + {2'd0, region_height} : page_limit;
  assign region_end_x  = {1'd0, region_x} + {1'd0, region_width};
  assign right_next    = (region_end_x < {4'd0, width}) ? region_end_x[12:0] : width;
  assign word_count    = width[12:6] + {6'd0, |width[5:0]};

  // The band holds f(region) with the page under the region taken as D.
  always_comb begin
    case (region_external_op)
      3'd0:    region_transform = page_pixel ? TRANSFORM_ONE : TRANSFORM_COPY;
      3'd1:    region_transform = page_pixel ? TRANSFORM_COPY : TRANSFORM_ZERO;
      3'd2:    region_transform = page_pixel ? TRANSFORM_INVERT : TRANSFORM_COPY;
      3'd3:    region_transform = page_pixel ? TRANSFORM_COPY : TRANSFORM_INVERT;
      default: region_transform = TRANSFORM_COPY;
    endcase
    case (region_transform)
      TRANSFORM_COPY:   default_region = region_defpixel;
      TRANSFORM_INVERT: default_region = ~region_defpixel;
      TRANSFORM_ZERO:   default_region = 1'b0;
      default:          default_region = 1'b1;
    endcase
  end

  // The lanes write f(HCOMBOP(f^-1(band), pattern)), a fixed function of two
  // bits for the whole region, kept as its truth table.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic band_bit;
      logic pattern_bit;
      logic region_bit;
      logic result;
      band_bit    = index[1];
      pattern_bit = index[0];
      region_bit  = band_bit ^ (region_transform == TRANSFORM_INVERT);
      case (region_combop)
        3'd1:    result = region_bit & pattern_bit;
        3'd2:    result = region_bit ^ pattern_bit;
        3'd3:    result = ~(region_bit ^ pattern_bit);
        3'd4:    result = pattern_bit;
        default: result = region_bit | pattern_bit;
      endcase
      case (region_transform)
        TRANSFORM_COPY:   region_table[index] = result;
        TRANSFORM_INVERT: region_table[index] = ~result;
        TRANSFORM_ZERO:   region_table[index] = 1'b0;
        default:          region_table[index] = 1'b1;
      endcase
    end
  end

  // HEIGHT AT END OF PAGE
  assign end_height = ~stripe_seen ? reach_height
                    : (stripe_last == 16'hFFFF) ? 16'hFFFF : stripe_last + 16'd1;

  // LOOP CONDITIONS
  assign below_limit      = ~height_known | (next_line < {1'b0, height});
  assign stripe_band_last = (height_known & ({1'b0, height} < next_line_end))
                          ? {1'b0, height} - 17'd1 : next_line_end - 17'd1;

  // UNDERRUN
  // The drain has reached the first line of a half-band that was not closed.
  // It is closed on the spot and the work on it is dropped. The request names
  // the half-band, because a normal close may have come in between, and the
  // abort reaches the other units a cycle later to keep it off the long paths.
  assign in_band_work = (state == STATE_LOOP) | (state == STATE_OPEN) | (state == STATE_OPEN_WAIT)
                      | (state == STATE_FILL) | (state == STATE_FILL_WAIT)
                      | (state == STATE_COMPOSE) | (state == STATE_COMPOSE_WAIT)
                      | (state == STATE_CLOSE);
  assign abandon_now  = abandon & (abandon_band == next_band);
  assign close_band   = abandon_now | (state == STATE_CLOSE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end else begin
      abort <= abandon_now & in_band_work;
    end
  end

  // STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_CLEAR_START;
      kind          <= KIND_PAGE;
      bands_phase   <= 1'b0;
      open_for_fill <= 1'b0;
      page_on       <= 1'b0;
      page_pixel    <= 1'b0;
      width         <= '0;
      height        <= '0;
      height_known  <= 1'b0;
      stripe_seen   <= 1'b0;
      stripe_last   <= '0;
      stripe_row    <= '0;
      reach_height  <= '0;
      next_band     <= '0;
      next_line     <= '0;
      next_line_end <= 17'd12;
      band_open     <= 1'b0;
      top           <= '0;
      bottom        <= '0;
      left          <= '0;
      region_right  <= '0;
      no_columns    <= 1'b0;
      truth_table   <= '0;
      region_value  <= 1'b0;
      band_first    <= '0;
      band_stop     <= '0;
      event_late    <= 1'b0;
    end else begin
      event_late <= 1'b0;

      if (close_band) begin
        next_band     <= next_band + 13'd1;
        next_line     <= next_line_end;
        next_line_end <= next_line_end + 17'd12;
        band_open     <= 1'b0;
      end

      if (abandon_now && in_band_work) begin
        state <= STATE_RECOVER;
      end else begin
        case (state)
          STATE_CLEAR_START: begin
            state <= STATE_CLEAR_WAIT;
          end

          STATE_CLEAR_WAIT: begin
            if (!fill_busy) begin
              state <= STATE_IDLE;
            end
          end

          STATE_IDLE: begin
            if (cmd_valid) begin
              kind <= cmd_kind;
              case (cmd_kind)
                KIND_PAGE: begin
                  if (page_on) begin
                    // A page without its end of page is ended first.
                    kind <= KIND_PAGE_END;
                    if (!height_known) begin
                      height       <= end_height;
                      height_known <= 1'b1;
                    end
                    state <= STATE_LOOP;
                  end else if (accept) begin
                    page_on       <= 1'b1;
                    page_pixel    <= page_default;
                    width         <= (page_width > 13'd5120) ? 13'd5120 : page_width;
                    height        <= page_height;
                    height_known  <= page_height_known;
                    stripe_seen   <= 1'b0;
                    stripe_last   <= '0;
                    reach_height  <= '0;
                    next_band     <= '0;
                    next_line     <= '0;
                    next_line_end <= 17'd12;
                    band_open     <= 1'b0;
                  end
                end

                KIND_REGION: begin
                  if (page_on) begin
                    top          <= region_y;
                    bottom       <= region_bottom;
                    left         <= region_x[12:0];
                    region_right <= right_next;
                    no_columns   <= {3'd0, right_next} <= region_x;
                    truth_table  <= region_table;
                    region_value <= default_region;
                    bands_phase  <= 1'b0;
                    state        <= STATE_SETUP;
                  end
                end

                KIND_STRIPE_END: begin
                  if (page_on) begin
                    stripe_seen <= 1'b1;
                    if (!stripe_seen || stripe_end_row > stripe_last) begin
                      stripe_last <= stripe_end_row;
                    end
                    stripe_row <= stripe_end_row;
                    state      <= STATE_LOOP;
                  end
                end

                default: begin
                  if (page_on) begin
                    if (!height_known) begin
                      height       <= end_height;
                      height_known <= 1'b1;
                    end
                    state <= STATE_LOOP;
                  end
                end
              endcase
            end
          end

          STATE_SETUP: begin
            if (grid_ready) begin
              state <= STATE_LOOP;
            end
          end

          STATE_LOOP: begin
            case (kind)
              KIND_REGION: begin
                if (!bands_phase) begin
                  // Half-bands above the region are opened and closed in order.
                  if ((next_line_end <= {1'b0, top}) && below_limit) begin
                    open_for_fill <= 1'b0;
                    state         <= STATE_OPEN;
                  end else begin
                    event_late  <= ({1'b0, top} < next_line) & (bottom > {2'd0, top});
                    bands_phase <= 1'b1;
                  end
                end else if (({1'b0, next_line} < bottom) && (bottom > {2'd0, top})) begin
                  band_first    <= ({1'b0, top} > next_line) ? 4'({1'b0, top} - next_line) : 4'd0;
                  band_stop     <= (bottom < {1'b0, next_line_end}) ? 4'(bottom[16:0] - next_line)
                                                                   : 4'd12;
                  reach_height  <= next_line_end[15:0] | {16{next_line_end[16]}};
                  open_for_fill <= 1'b1;
                  state         <= STATE_OPEN;
                end else begin
                  state <= STATE_DONE;
                end
              end

              KIND_STRIPE_END: begin
                if (below_limit && (stripe_band_last <= {1'b0, stripe_row})) begin
                  open_for_fill <= 1'b0;
                  state         <= STATE_OPEN;
                end else begin
                  state <= STATE_DONE;
                end
              end

              default: begin
                if (next_line < {1'b0, height}) begin
                  open_for_fill <= 1'b0;
                  state         <= STATE_OPEN;
                end else begin
                  state <= STATE_DONE;
                end
              end
            endcase
          end

          STATE_OPEN: begin
            // A buffer is free once the half-band two before has been read out.
            if (band_open || !drain_page_active) begin
              band_open <= 1'b1;
              state     <= open_for_fill ? STATE_FILL : STATE_CLOSE;
            end else if ({1'b0, next_band} < {1'b0, drained_count} + 14'd2) begin
              state <= STATE_OPEN_WAIT;
            end
          end

          STATE_OPEN_WAIT: begin
            if (!fill_busy) begin
              band_open <= 1'b1;
              state     <= open_for_fill ? STATE_FILL : STATE_CLOSE;
            end
          end

          STATE_FILL: begin
            state <= STATE_FILL_WAIT;
          end

          STATE_FILL_WAIT: begin
            if (!fill_busy) begin
              state <= STATE_COMPOSE;
            end
          end

          STATE_COMPOSE: begin
            state <= STATE_COMPOSE_WAIT;
          end

          STATE_COMPOSE_WAIT: begin
            if (pipeline_idle) begin
              state <= (bottom > {1'b0, next_line_end}) ? STATE_CLOSE : STATE_DONE;
            end
          end

          STATE_CLOSE: begin
            state <= STATE_LOOP;
          end

          STATE_RECOVER: begin
            if (!fill_busy && pipeline_idle) begin
              state <= STATE_LOOP;
            end
          end

          STATE_DONE: begin
            if (kind == KIND_PAGE_END) begin
              page_on <= 1'b0;
            end
            state <= STATE_IDLE;
          end

          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  assign page_start   = accept & (cmd_kind == KIND_PAGE);
  assign region_load  = (state == STATE_IDLE) & cmd_valid & (cmd_kind == KIND_REGION) & page_on;
  assign closed_count = next_band;
  assign buffer       = next_band[0];

  // FILL REQUESTS
  always_comb begin
    fill_kind = FILL_NONE;
    if (state == STATE_CLEAR_START) begin
      fill_kind = FILL_CLEAR_ALL;
    end else if ((state == STATE_OPEN) && !band_open && drain_page_active
                 && ({1'b0, next_band} < {1'b0, drained_count} + 14'd2)) begin
      fill_kind = FILL_CLEAR;
    end else if (state == STATE_FILL) begin
      fill_kind = FILL_REGION;
    end
  end

  always_comb begin
    fill_start      = fill_kind != FILL_NONE;
    fill_base       = buffer ? 9'd240 : 9'd0;
    fill_row_first  = '0;
    fill_row_stop   = 5'd12;
    fill_word_first = '0;
    fill_word_last  = word_count - 7'd1;
    fill_bit_first  = '0;
    fill_bit_last   = 6'd63;
    fill_value      = 1'b0;
    case (fill_kind)
      FILL_CLEAR_ALL: begin
        fill_base      = '0;
        fill_row_stop  = 5'd24;
        fill_word_last = 7'd79;
      end
      FILL_CLEAR: begin
        fill_value = page_pixel;
        if (word_count == 7'd0) begin
          fill_row_stop = '0;
        end
      end
      FILL_REGION: begin
        fill_value      = region_value;
        fill_row_first  = {1'b0, band_first};
        fill_row_stop   = no_columns ? {1'b0, band_first} : {1'b0, band_stop};
        fill_word_first = left[12:6];
        fill_word_last  = 7'((region_right - 13'd1) >> 6);
        fill_bit_first  = left[5:0];
        fill_bit_last   = 6'(region_right - 13'd1);
      end
      default: begin
      end
    endcase
  end

  // JOB
  assign job_start     = state == STATE_COMPOSE;
  assign job_row_start = next_line + {13'd0, band_first};
  assign job_row_stop  = next_line + {13'd0, band_stop};
  assign job_band_top  = next_line;

  // STATUS
  assign clearing    = (state == STATE_CLEAR_START) | (state == STATE_CLEAR_WAIT);
  assign rendering   = ~clearing & (state != STATE_IDLE);
  assign idle        = (state == STATE_IDLE) & pipeline_idle & ~fill_busy;

  // MEMORY OWNER
  // render_busy selects the owner of the pattern and gray memories for eleven
  // macro ports across the die, so it leaves a register. It is set on the
  // edge that takes a region command out of STATE_IDLE (kind becomes
  // KIND_REGION, state STATE_SETUP) and cleared on the edge that leaves
  // STATE_DONE, which are the only edges where
  // rendering & (kind == KIND_REGION) changes: kind changes only in
  // STATE_IDLE, abandon never acts there (in_band_work is 0), and the clear
  // states follow only reset, when both are 0. The assertion below checks the
  // equality in every cycle of every bench run built with assertions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      render_busy <= 1'b0;
    end else if (region_load) begin
      render_busy <= 1'b1;
    end else if (state == STATE_DONE) begin
      render_busy <= 1'b0;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (render_busy == (rendering & (kind == KIND_REGION)));
    end
  end

endmodule
