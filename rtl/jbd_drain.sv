// Raster drain that reads finished lines from the band banks and serializes them to the engine.
module jbd_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dotclk_rst_n,     // RSTn only, keeps DOTCLK running

  input  logic        read_slot,
  input  logic        page_start,
  input  logic [12:0] width,
  input  logic [15:0] height,
  input  logic        height_known,
  input  logic [12:0] closed_count,     // half-bands closed by the render unit
  input  logic [11:0] left_margin,
  input  logic [11:0] top_margin,

  input  logic        hsync,
  input  logic        top,

  output logic [3:0]  drain_read,
  output logic [8:0]  drain_addr,
  input  logic [63:0] captured [4],

  output logic        page_active,
  output logic [12:0] drained_count,    // half-bands read out completely
  output logic        abandon,          // the half-band abandon_band was not closed in time
  output logic [12:0] abandon_band,
  output logic        event_underrun,
  output logic        event_page_done,
  output logic [15:0] line,

  output logic        vdo,
  output logic        lvalid,
  output logic        dotclk
);

  // DOT CLOCK
  logic [1:0] dot_phase;
  logic       dotclk_div;
  logic       tick;                     // pixel_next loads, DOTCLK rises one cycle later

  always_ff @(posedge clk or negedge dotclk_rst_n) begin
    if (!dotclk_rst_n) begin
      dot_phase <= '0;
    end else begin
      dot_phase <= dot_phase + 2'd1;
    end
  end

  jbd_clock_buffer u_dotclk_buffer (
    .clk_in (dot_phase[1]),
    .clk_out(dotclk_div)
  );

  assign dotclk = dotclk_div;
  assign tick   = dot_phase == 2'd0;

  // HSYNC AND TOP
  logic hsync_sync;
  logic top_sync;
  logic hsync_prev;
  logic top_prev;
  logic hsync_event;
  logic top_event;

  jbd_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_hsync_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hsync),
    .q    (hsync_sync)
  );

  jbd_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_top_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (top),
    .q    (top_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hsync_prev <= 1'b0;
      top_prev   <= 1'b0;
    end else begin
      hsync_prev <= hsync_sync;
      top_prev   <= top_sync;
    end
  end

  assign hsync_event = hsync_sync & ~hsync_prev;
  assign top_event   = top_sync & ~top_prev;

  // DECLARATIONS
  logic [15:0] page_height;
  logic [6:0]  word_count;

  logic        frame;                   // TOP seen for the active page
  logic [11:0] top_left;
  logic        line_active;
  logic        start_pending;
  logic [11:0] margin_left;
  logic [12:0] pixels_left;
  logic [5:0]  bit_count;
  logic [63:0] shift_word;
  logic [15:0] print_line;
  logic [3:0]  print_index;             // print_line % 12
  logic [12:0] print_band;              // print_line / 12

  logic [15:0] fetch_line;
  logic [3:0]  fetch_index;
  logic [12:0] fetch_band;
  logic [6:0]  fetch_word;
  logic [63:0] next_word;
  logic        next_full;               // next_word holds (fetch_line, fetch_word)
  logic        read_request;
  logic [1:0]  read_bank;
  logic        flight_read;
  logic        flight_capture;
  logic [1:0]  flight_bank;

  logic        top_take;
  logic        frame_now;
  logic [11:0] top_left_now;
  logic        line_start;
  logic        line_cut;
  logic        page_line;
  logic        band_ready;
  logic        preloaded;
  logic        resync;
  logic        consume;
  logic        line_end;
  logic        fetch_open;
  logic        fetch_advance;
  logic        pixel_out;
  logic        valid_out;
  logic        pixel_next;
  logic        valid_next;
  logic [8:0]  fetch_base;
  logic        dots_done;

  assign page_height   = height_known ? height : 16'hFFFF;
  assign word_count    = width[12:6] + {6'd0, |width[5:0]};
  assign drained_count = fetch_band;

  // LINE START
  // A TOP and an HSYNC in the same cycle count as a frame whose first line
  // has started.
  assign top_take     = top_event & page_active & ~frame;
  assign frame_now    = frame | top_take;
  assign top_left_now = top_take ? top_margin : top_left;
  assign line_cut     = hsync_event & line_active;
  assign line_start   = ((hsync_event & ~line_active) | start_pending) & frame_now;
  assign page_line    = line_start & (top_left_now == 12'd0) & (print_line < page_height);

  // The first word of a line must be in next_word when its HSYNC arrives.
  assign band_ready = print_band < closed_count;
  assign preloaded  = next_full & (fetch_line == print_line) & (fetch_word == 7'd0);
  assign resync     = page_line & ~preloaded & (word_count != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon        <= 1'b0;
      event_underrun <= 1'b0;
    end else begin
      abandon        <= page_line & (print_index == 4'd0) & ~band_ready;
      event_underrun <= page_line & (((print_index == 4'd0) & ~band_ready) | resync);
    end
  end

  assign abandon_band = print_band;

  // PAGE END
  // PAGE_DONE waits for a tick at which valid_next is already low, which puts
  // it three cycles after the DOTCLK edge that dropped LVALID.
  assign dots_done = tick & ~valid_next;

  // DOTS
  always_comb begin
    pixel_out = 1'b0;
    valid_out = 1'b0;
    consume   = 1'b0;
    line_end  = line_cut;
    if (page_line) begin
      consume = preloaded;
    end else if (tick && line_active && !line_cut && !start_pending) begin
      if (margin_left != 12'd0) begin
        pixel_out = 1'b0;
      end else if (pixels_left != 13'd0) begin
        pixel_out = shift_word[0];
        valid_out = 1'b1;
        consume   = (bit_count == 6'd63) & (pixels_left != 13'd1) & next_full;
        line_end  = pixels_left == 13'd1;
      end else begin
        line_end = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_active     <= 1'b0;
      frame           <= 1'b0;
      top_left        <= '0;
      line_active     <= 1'b0;
      start_pending   <= 1'b0;
      margin_left     <= '0;
      pixels_left     <= '0;
      bit_count       <= '0;
      shift_word      <= '0;
      print_line      <= '0;
      print_index     <= '0;
      print_band      <= '0;
      pixel_next      <= 1'b0;
      valid_next      <= 1'b0;
      event_page_done <= 1'b0;
      line            <= '0;
    end else begin
      event_page_done <= 1'b0;

      if (tick) begin
        pixel_next <= pixel_out;
        valid_next <= valid_out;
      end

      if (page_start) begin
        page_active   <= 1'b1;
        frame         <= 1'b0;
        line_active   <= 1'b0;
        start_pending <= 1'b0;
        print_line    <= '0;
        print_index   <= '0;
        print_band    <= '0;
      end else begin
        if (top_take) begin
          frame    <= 1'b1;
          top_left <= top_margin;
        end

        // An HSYNC in the middle of a line ends it and starts the next one
        // in the following cycle.
        start_pending <= line_cut;

        if (line_start) begin
          if (top_left_now != 12'd0) begin
            top_left <= top_left_now - 12'd1;
          end
        end

        if (page_line) begin
          line_active <= 1'b1;
          margin_left <= left_margin;
          pixels_left <= width;
          bit_count   <= '0;
          shift_word  <= next_word;
        end else if (tick && line_active && !line_cut && !start_pending) begin
          if (margin_left != 12'd0) begin
            margin_left <= margin_left - 12'd1;
          end else if (pixels_left != 13'd0) begin
            pixels_left <= pixels_left - 13'd1;
            bit_count   <= bit_count + 6'd1;
            shift_word  <= (bit_count == 6'd63) ? next_word : {1'b0, shift_word[63:1]};
          end
        end

        if (line_end) begin
          line_active <= 1'b0;
          print_line  <= print_line + 16'd1;
          print_index <= (print_index == 4'd11) ? 4'd0 : print_index + 4'd1;
          print_band  <= print_band + {12'd0, print_index == 4'd11};
        end

        if (top_take) begin
          line <= '0;
        end else if (page_line) begin
          line <= print_line;
        end

        if (page_active && height_known && (print_line >= height) && !line_active
            && !start_pending && !page_line && dots_done) begin
          page_active     <= 1'b0;
          frame           <= 1'b0;
          event_page_done <= 1'b1;
          line            <= height;
        end
      end
    end
  end

  // WORD FETCH
  // One word is read ahead of the serializer. Crossing into a new line waits
  // until its half-band is closed, which keeps the buffer from being freed
  // before it has been read.
  assign fetch_open    = page_active & ~next_full & ~read_request & ~flight_read & ~flight_capture
                       & (fetch_line < page_height) & (fetch_band < closed_count);
  assign fetch_advance = fetch_open & (fetch_word >= word_count);

  always_comb begin
    case (fetch_index[3:2])
      2'd1:    fetch_base = 9'd80;
      2'd2:    fetch_base = 9'd160;
      default: fetch_base = 9'd0;
    endcase
    fetch_base = fetch_base + (fetch_band[0] ? 9'd240 : 9'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_line     <= '0;
      fetch_index    <= '0;
      fetch_band     <= '0;
      fetch_word     <= '0;
      next_word      <= '0;
      next_full      <= 1'b0;
      read_request   <= 1'b0;
      read_bank      <= '0;
      drain_addr     <= '0;
      flight_read    <= 1'b0;
      flight_capture <= 1'b0;
      flight_bank    <= '0;
    end else if (page_start) begin
      fetch_line     <= '0;
      fetch_index    <= '0;
      fetch_band     <= '0;
      fetch_word     <= '0;
      next_full      <= 1'b0;
      read_request   <= 1'b0;
      flight_read    <= 1'b0;
      flight_capture <= 1'b0;
    end else if (resync) begin
      fetch_line     <= print_line;
      fetch_index    <= print_index;
      fetch_band     <= print_band;
      fetch_word     <= 7'd1;
      next_full      <= 1'b0;
      read_request   <= 1'b0;
      flight_read    <= 1'b0;
      flight_capture <= 1'b0;
    end else begin
      // The request register is high during a read slot only.
      read_request   <= fetch_open & ~fetch_advance & ~read_slot;
      read_bank      <= fetch_index[1:0];
      drain_addr     <= fetch_base + {2'd0, fetch_word};
      flight_read    <= read_request;
      flight_capture <= flight_read;
      flight_bank    <= read_bank;

      if (flight_capture) begin
        next_word <= captured[flight_bank];
        next_full <= 1'b1;
      end

      if (consume) begin
        next_full  <= 1'b0;
        fetch_word <= fetch_word + 7'd1;
      end

      if (fetch_advance) begin
        fetch_line  <= fetch_line + 16'd1;
        fetch_index <= (fetch_index == 4'd11) ? 4'd0 : fetch_index + 4'd1;
        fetch_band  <= fetch_band + {12'd0, fetch_index == 4'd11};
        fetch_word  <= '0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drain_read[b] = read_request & (read_bank == 2'(b));
    end
  end

  // VIDEO OUTPUT
  // VDO and LVALID run on the divided clock itself. Their inputs change one
  // CLK cycle before its rising edge and hold for three cycles after it.
  // A datapath reset clears pixel_next and valid_next, so VDO and LVALID fall
  // at the next DOTCLK rising edge.
  always_ff @(posedge dotclk_div or negedge dotclk_rst_n) begin
    if (!dotclk_rst_n) begin
      vdo    <= 1'b0;
      lvalid <= 1'b0;
    end else begin
      vdo    <= pixel_next;
      lvalid <= valid_next;
    end
  end

endmodule
