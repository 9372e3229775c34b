// Segment parser: headers, segment data headers, command channel and coded bytes.
module jbd_parser (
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

  // decode control
  output logic               decode_start,
  output logic               decode_gray,
  output logic               decode_clear,
  output logic               decode_bitmap_start,   // decode_start of a bitmap with coded data
  output logic               decode_stream_start,   // the same, wider than 16 pixels
  output logic               decode_template3,
  output logic               decode_skip,
  output logic [12:0]        decode_width,
  output logic [7:0]         decode_height,
  output logic [3:0]         decode_planes,
  output logic [8:0]         decode_chunks,
  input  logic               decode_done,

  // coded bytes
  output logic               code_valid,
  output logic [7:0]         code_data,
  input  logic               code_take,

  output logic               decoding,
  output logic               dict_valid,
  output logic               idle,
  output logic               event_fatal,
  output logic               event_skipped,
  output logic               fatal,
  output logic [7:0]         last_segment_type
);

  localparam logic [1:0] CMD_PAGE       = 2'd0;
  localparam logic [1:0] CMD_REGION     = 2'd1;
  localparam logic [1:0] CMD_STRIPE_END = 2'd2;
  localparam logic [1:0] CMD_PAGE_END   = 2'd3;

  typedef enum logic [3:0] {
    NUMBER,
    FLAGS,
    COUNT,
    LONG_COUNT,
    HEADER_SKIP,
    ASSOCIATION,
    LENGTH,
    DISPATCH,
    WAIT_RENDER,
    FIELDS,
    CHECK,
    DECODE_START,
    DECODE,
    COMMAND,
    SKIP,
    FATAL
  } state_t;

  typedef enum logic [1:0] {
    KIND_PAGE,
    KIND_DICTIONARY,
    KIND_REGION,
    KIND_STRIPE
  } kind_t;

  state_t      state;
  kind_t       kind;
  logic [1:0]  byte_index;
  logic [5:0]  field_index;
  logic [23:0] value;
  logic [31:0] value_next;
  logic [31:0] remaining;         // header bytes to skip, then data bytes left
  logic [31:0] remaining_next;
  logic        remaining_zero;
  logic        remaining_load;
  logic        remaining_load_zero;
  logic        remaining_count;
  logic [31:0] referred_left;     // referred-to number bytes skipped after the retain bytes
  logic        referred_zero;
  logic        referred_load;

  logic        number_short;      // segment number <= 256
  logic        number_medium;     // segment number <= 65536
  logic [5:0]  segment_type;
  logic        long_association;
  logic        page_open;
  logic        page_after;        // a PAGE command follows the PAGE_END in flight

  // PARSED DATA HEADERS
  logic [12:0] info_width;
  logic [15:0] info_height;
  logic        info_height_known;
  logic        info_default;
  logic        dict_mmr;
  logic [1:0]  dict_template;
  logic        dict_width_ok;
  logic        dict_height_ok;
  logic        dict_graymax_ok;
  logic        region_mmr;
  logic [1:0]  region_template;
  logic        region_enable_skip;
  logic        region_fields_ok;
  logic [3:0]  region_planes;

  logic        take_byte;
  logic        last_byte_of_field;

  assign value_next = {value[23:0], fifo_data};
  assign fatal = (state == FATAL);
  assign decoding = (state == DECODE_START) | (state == DECODE);
  assign idle = (state == NUMBER) & (byte_index == 2'd0);

  // BYTE CONSUMPTION
  always_comb begin
    take_byte = 1'b0;
    case (state)
      NUMBER, FLAGS, COUNT, LONG_COUNT, ASSOCIATION, LENGTH: take_byte = fifo_valid;
      HEADER_SKIP, FIELDS, SKIP: take_byte = fifo_valid & ~remaining_zero;
      default: take_byte = 1'b0;
    endcase
  end

  assign code_valid = (state == DECODE) & (remaining_zero | fifo_valid);
  assign code_data = remaining_zero ? 8'hFF : fifo_data;
  assign fifo_pop = take_byte | ((state == DECODE) & code_take & ~remaining_zero);

  // REFERRED-TO SEGMENT NUMBER SIZE
  logic [1:0]  referred_shift;

  always_comb begin
    if (number_short) begin
      referred_shift = 2'd0;
    end else if (number_medium) begin
      referred_shift = 2'd1;
    end else begin
      referred_shift = 2'd2;
    end
  end

  // BYTE COUNTER
  // The zero flag of a count-down comes from the count being 1, so the
  // decoder's byte request only selects it.
  // The long form skips ceil((count + 1) / 8) retain bytes, at least one,
  // and then the referred-to numbers. The two runs are counted one after
  // the other so that no wide adder sits behind the FIFO data.
  always_comb begin
    remaining_next      = remaining - 32'd1;
    remaining_load      = 1'b1;
    remaining_load_zero = 1'b0;
    referred_load       = 1'b0;
    if ((state == COUNT) & (fifo_data[7:5] != 3'd7)) begin
      remaining_next      = {29'd0, fifo_data[7:5]} << referred_shift;
      remaining_load_zero = (fifo_data[7:5] == 3'd0);
    end else if ((state == LONG_COUNT) & last_byte_of_field) begin
      remaining_next = {6'd0, value_next[28:3]} + 32'd1;
      referred_load  = 1'b1;
    end else if ((state == LENGTH) & last_byte_of_field) begin
      remaining_next      = value_next;
      remaining_load_zero = (value_next == 32'd0);
    end else begin
      remaining_load = 1'b0;
    end
  end

  assign remaining_count = (take_byte & ((state == HEADER_SKIP) | (state == FIELDS) | (state == SKIP)))
                         | ((state == DECODE) & code_take & ~remaining_zero);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining      <= 32'd0;
      remaining_zero <= 1'b1;
      referred_left  <= 32'd0;
      referred_zero  <= 1'b1;
    end else if (remaining_load & take_byte) begin
      remaining      <= remaining_next;
      remaining_zero <= remaining_load_zero;
      referred_left  <= {3'd0, value_next[28:0]} << referred_shift;
      referred_zero  <= ~referred_load | (value_next[28:0] == 29'd0);
    end else if (remaining_count) begin
      if ((remaining == 32'd1) & ~referred_zero) begin
        remaining      <= referred_left;
        remaining_zero <= 1'b0;
        referred_zero  <= 1'b1;
      end else begin
        remaining      <= remaining - 32'd1;
        remaining_zero <= (remaining == 32'd1);
      end
    end
  end

  // CHECKS
  logic        dictionary_supported;
  logic        region_supported;

  assign dictionary_supported = ~dict_mmr & dict_template[1] & dict_width_ok & dict_height_ok & dict_graymax_ok;
  assign region_supported = ~region_mmr & region_template[1] & region_fields_ok & (region_external_op <= 3'd4)
                          & (region_combop <= 3'd4) & dict_valid & page_open;

  assign last_byte_of_field = (byte_index == 2'd3);
  assign decode_chunks = decode_gray ? {4'd0, 5'(({1'b0, grid_width} + 9'd7) >> 3)} : pattern_count;

  // GSBPP: bits of GRAYMAX, which is 255 when the count is 256
  always_comb begin
    region_planes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (pattern_count[7:0] - 8'd1 >= (8'd1 << i)) begin
        region_planes = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= NUMBER;
      kind               <= KIND_PAGE;
      byte_index         <= 2'd0;
      field_index        <= 6'd0;
      value              <= 24'd0;
      number_short       <= 1'b0;
      number_medium      <= 1'b0;
      segment_type       <= 6'd0;
      long_association   <= 1'b0;
      page_open          <= 1'b0;
      page_after         <= 1'b0;
      info_width         <= 13'd0;
      info_height        <= 16'd0;
      info_height_known  <= 1'b0;
      info_default       <= 1'b0;
      dict_mmr           <= 1'b0;
      dict_template      <= 2'd0;
      dict_width_ok      <= 1'b0;
      dict_height_ok     <= 1'b0;
      dict_graymax_ok    <= 1'b0;
      dict_valid         <= 1'b0;
      region_mmr         <= 1'b0;
      region_template    <= 2'd0;
      region_enable_skip <= 1'b0;
      region_fields_ok   <= 1'b0;
      cmd_valid          <= 1'b0;
      cmd_kind           <= CMD_PAGE;
      page_width         <= 13'd0;
      page_height        <= 16'd0;
      page_height_known  <= 1'b0;
      page_default       <= 1'b0;
      stripe_end_row     <= 16'd0;
      region_x           <= 16'd0;
      region_y           <= 16'd0;
      region_width       <= 16'd0;
      region_height      <= 16'd0;
      region_external_op <= 3'd0;
      region_combop      <= 3'd0;
      region_defpixel    <= 1'b0;
      grid_width         <= 8'd0;
      grid_height        <= 8'd0;
      grid_x             <= 32'sd0;
      grid_y             <= 32'sd0;
      grid_rx            <= 16'd0;
      grid_ry            <= 16'd0;
      pattern_count      <= 9'd0;
      pattern_width      <= 5'd0;
      pattern_height     <= 5'd0;
      decode_start       <= 1'b0;
      decode_gray        <= 1'b0;
      decode_clear       <= 1'b0;
      decode_bitmap_start <= 1'b0;
      decode_stream_start <= 1'b0;
      decode_template3   <= 1'b0;
      decode_skip        <= 1'b0;
      decode_width       <= 13'd0;
      decode_height      <= 8'd0;
      decode_planes      <= 4'd0;
      event_fatal        <= 1'b0;
      event_skipped      <= 1'b0;
      last_segment_type  <= 8'd0;
    end else begin
      decode_start        <= 1'b0;
      decode_bitmap_start <= 1'b0;
      decode_stream_start <= 1'b0;
      event_fatal         <= 1'b0;
      event_skipped       <= 1'b0;

      if (take_byte) begin
        value <= value_next[23:0];
      end

      case (state)
        // SEGMENT HEADER
        NUMBER: begin
          if (take_byte) begin
            byte_index <= byte_index + 2'd1;
            if (last_byte_of_field) begin
              number_short  <= (value_next <= 32'd256);
              number_medium <= (value_next <= 32'd65536);
              state         <= FLAGS;
            end
          end
        end

        FLAGS: begin
          if (take_byte) begin
            segment_type     <= fifo_data[5:0];
            long_association <= fifo_data[6];
            state            <= COUNT;
          end
        end

        COUNT: begin
          if (take_byte) begin
            if (fifo_data[7:5] == 3'd7) begin
              byte_index <= 2'd1;
              state      <= LONG_COUNT;
            end else begin
              state <= HEADER_SKIP;
            end
          end
        end

        LONG_COUNT: begin
          if (take_byte) begin
            byte_index <= byte_index + 2'd1;
            if (last_byte_of_field) begin
              state <= HEADER_SKIP;
            end
          end
        end

        HEADER_SKIP: begin
          if (remaining_zero) begin
            state <= ASSOCIATION;
          end
        end

        ASSOCIATION: begin
          if (take_byte) begin
            byte_index <= byte_index + 2'd1;
            if (~long_association | last_byte_of_field) begin
              byte_index <= 2'd0;
              state      <= LENGTH;
            end
          end
        end

        LENGTH: begin
          if (take_byte) begin
            byte_index <= byte_index + 2'd1;
            if (last_byte_of_field) begin
              state <= DISPATCH;
            end
          end
        end

        DISPATCH: begin
          last_segment_type <= {2'd0, segment_type};
          field_index       <= 6'd0;
          state             <= SKIP;
          if (remaining == 32'hFFFF_FFFF) begin
            event_fatal <= 1'b1;
            state       <= FATAL;
          end else begin
            case (segment_type)
              6'd48: begin
                kind <= KIND_PAGE;
                if (remaining < 32'd19) begin
                  event_skipped <= 1'b1;
                end else begin
                  state <= FIELDS;
                end
              end
              6'd16: begin
                kind       <= KIND_DICTIONARY;
                dict_valid <= 1'b0;
                if (remaining < 32'd7) begin
                  event_skipped <= 1'b1;
                end else begin
                  state <= WAIT_RENDER;
                end
              end
              6'd22, 6'd23: begin
                kind <= KIND_REGION;
                if (remaining < 32'd38) begin
                  event_skipped <= 1'b1;
                end else begin
                  state <= WAIT_RENDER;
                end
              end
              6'd49: begin
                if (page_open) begin
                  cmd_valid  <= 1'b1;
                  cmd_kind   <= CMD_PAGE_END;
                  page_open  <= 1'b0;
                  page_after <= 1'b0;
                  state      <= COMMAND;
                end else begin
                  event_skipped <= 1'b1;
                end
              end
              6'd50: begin
                kind <= KIND_STRIPE;
                if (page_open & (remaining >= 32'd4)) begin
                  state <= FIELDS;
                end else begin
                  event_skipped <= 1'b1;
                end
              end
              6'd51: begin
                state <= SKIP;
              end
              default: begin
                event_skipped <= 1'b1;
              end
            endcase
          end
        end

        // The render unit owns pattern and gray memory, and reads the
        // dictionary and region parameters, while it is busy.
        WAIT_RENDER: begin
          if (~render_busy) begin
            state <= FIELDS;
          end
        end

        // SEGMENT DATA HEADERS
        FIELDS: begin
          if (take_byte) begin
            field_index <= field_index + 6'd1;
            case (kind)
              KIND_PAGE: begin
                case (field_index)
                  6'd3: begin
                    info_width <= (value_next > 32'd5120) ? 13'd5120 : value_next[12:0];
                  end
                  6'd7: begin
                    info_height_known <= (value_next != 32'hFFFF_FFFF);
                    info_height       <= (value_next > 32'd65535) ? 16'hFFFF : value_next[15:0];
                  end
                  6'd16: begin
                    info_default <= fifo_data[2];
                  end
                  6'd18: begin
                    state <= CHECK;
                  end
                  default: begin
                  end
                endcase
              end
              KIND_DICTIONARY: begin
                case (field_index)
                  6'd0: begin
                    dict_mmr      <= fifo_data[0];
                    dict_template <= fifo_data[2:1];
                  end
                  6'd1: begin
                    dict_width_ok <= (fifo_data >= 8'd1) & (fifo_data <= 8'd16);
                    pattern_width <= fifo_data[4:0];
                  end
                  6'd2: begin
                    dict_height_ok <= (fifo_data >= 8'd1) & (fifo_data <= 8'd16);
                    pattern_height <= fifo_data[4:0];
                  end
                  6'd6: begin
                    dict_graymax_ok <= (value_next <= 32'd255);
                    pattern_count   <= {1'b0, value_next[7:0]} + 9'd1;
                    state           <= CHECK;
                  end
                  default: begin
                  end
                endcase
              end
              KIND_REGION: begin
                case (field_index)
                  6'd3: begin
                    region_width     <= value_next[15:0];
                    region_fields_ok <= (value_next[31:16] == 16'd0);
                  end
                  6'd7: begin
                    region_height <= value_next[15:0];
                    if (value_next[31:16] != 16'd0) begin
                      region_fields_ok <= 1'b0;
                    end
                  end
                  6'd11: begin
                    region_x <= value_next[15:0];
                    if (value_next >= 32'd5120) begin
                      region_fields_ok <= 1'b0;
                    end
                  end
                  6'd15: begin
                    region_y <= value_next[15:0];
                    if (value_next[31:16] != 16'd0) begin
                      region_fields_ok <= 1'b0;
                    end
                  end
                  6'd16: begin
                    region_external_op <= fifo_data[2:0];
                  end
                  6'd17: begin
                    region_mmr         <= fifo_data[0];
                    region_template    <= fifo_data[2:1];
                    region_enable_skip <= fifo_data[3];
                    region_combop      <= fifo_data[6:4];
                    region_defpixel    <= fifo_data[7];
                  end
                  6'd21: begin
                    grid_width <= value_next[7:0];
                    if ((value_next == 32'd0) | (value_next > 32'd128)) begin
                      region_fields_ok <= 1'b0;
                    end
                  end
                  6'd25: begin
                    grid_height <= value_next[7:0];
                    if ((value_next == 32'd0) | (value_next > 32'd128)) begin
                      region_fields_ok <= 1'b0;
                    end
                  end
                  6'd29: begin
                    grid_x <= value_next;
                  end
                  6'd33: begin
                    grid_y <= value_next;
                  end
                  6'd35: begin
                    grid_rx <= value_next[15:0];
                  end
                  6'd37: begin
                    grid_ry <= value_next[15:0];
                    state   <= CHECK;
                  end
                  default: begin
                  end
                endcase
              end
              default: begin
                if (field_index == 6'd3) begin
                  stripe_end_row <= (value_next > 32'd65535) ? 16'hFFFF : value_next[15:0];
                  state          <= CHECK;
                end
              end
            endcase
          end
        end

        CHECK: begin
          state <= SKIP;
          case (kind)
            KIND_PAGE: begin
              if ((info_width == 13'd0) | (info_height == 16'd0)) begin
                event_skipped <= 1'b1;
              end else begin
                cmd_valid  <= 1'b1;
                state      <= COMMAND;
                page_after <= page_open;
                cmd_kind   <= page_open ? CMD_PAGE_END : CMD_PAGE;
                page_open  <= 1'b1;
                if (~page_open) begin
                  page_width        <= info_width;
                  page_height       <= info_height;
                  page_height_known <= info_height_known;
                  page_default      <= info_default;
                end
              end
            end
            KIND_DICTIONARY: begin
              if (dictionary_supported) begin
                state <= DECODE_START;
              end else begin
                event_skipped <= 1'b1;
              end
            end
            KIND_REGION: begin
              if (region_supported) begin
                state <= DECODE_START;
              end else begin
                event_skipped <= 1'b1;
              end
            end
            default: begin
              cmd_valid <= 1'b1;
              cmd_kind  <= CMD_STRIPE_END;
              state     <= COMMAND;
            end
          endcase
        end

        // DECODING
        DECODE_START: begin
          decode_start     <= 1'b1;
          decode_gray      <= (kind == KIND_REGION);
          decode_clear     <= (kind == KIND_REGION) & (region_planes == 4'd0);
          decode_bitmap_start <= ~((kind == KIND_REGION) & (region_planes == 4'd0));
          if (kind == KIND_REGION) begin
            decode_stream_start <= (region_planes != 4'd0) & (grid_width > 8'd16);
          end else begin
            decode_stream_start <= (13'(pattern_width * pattern_count) > 13'd16);
          end
          decode_template3 <= (kind == KIND_REGION) ? region_template[0] : dict_template[0];
          decode_skip      <= (kind == KIND_REGION) & region_enable_skip;
          decode_width     <= (kind == KIND_REGION) ? {5'd0, grid_width} : 13'(pattern_width * pattern_count);
          decode_height    <= (kind == KIND_REGION) ? grid_height : {3'd0, pattern_height};
          decode_planes    <= (kind == KIND_REGION) ? region_planes : 4'd1;
          state            <= DECODE;
        end

        DECODE: begin
          if (decode_done) begin
            state <= SKIP;
            if (kind == KIND_REGION) begin
              cmd_valid <= 1'b1;
              cmd_kind  <= CMD_REGION;
              state     <= COMMAND;
            end else begin
              dict_valid <= 1'b1;
            end
          end
        end

        COMMAND: begin
          if (cmd_ready) begin
            cmd_valid <= 1'b0;
            state     <= SKIP;
            if (page_after) begin
              page_after        <= 1'b0;
              cmd_valid         <= 1'b1;
              cmd_kind          <= CMD_PAGE;
              page_width        <= info_width;
              page_height       <= info_height;
              page_height_known <= info_height_known;
              page_default      <= info_default;
              state             <= COMMAND;
            end
          end
        end

        SKIP: begin
          byte_index <= 2'd0;
          if (remaining_zero) begin
            state <= NUMBER;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
