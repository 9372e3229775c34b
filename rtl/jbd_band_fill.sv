// Fill engine that writes a rectangle of band lines with one value in all banks at once.
module jbd_band_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  input  logic        start,
  input  logic [8:0]  base,           // word address of buffer line 0
  input  logic [4:0]  row_first,      // buffer lines [first, stop)
  input  logic [4:0]  row_stop,
  input  logic [6:0]  word_first,
  input  logic [6:0]  word_last,
  input  logic [5:0]  bit_first,      // first bit of word_first
  input  logic [5:0]  bit_last,       // last bit of word_last
  input  logic        value,

  input  logic [3:0]  drain_read,
  output logic [3:0]  fill_write,
  output logic [8:0]  fill_addr,
  output logic [63:0] fill_mask,
  output logic        fill_value,
  output logic        busy
);

  logic [2:0] group;                  // four buffer lines, one per bank
  logic [2:0] last_group;
  logic [6:0] word;
  logic [8:0] line_addr;              // address of word_first in this group
  logic [4:0] first;
  logic [4:0] stop;
  logic [6:0] first_word;
  logic [6:0] last_word;
  logic [5:0] first_bit;
  logic [5:0] last_bit;
  logic       step;
  logic       empty;
  logic [2:0] start_group;
  logic [8:0] start_addr;

  assign empty       = (row_stop <= row_first) | (word_last < word_first);
  assign start_group = row_first[4:2];
  assign start_addr  = base + {start_group, 6'd0} + {2'd0, start_group, 4'd0} + {2'd0, word_first};

  // The drain owns the cycle on its bank, so the whole fill waits a cycle.
  assign step = busy & ~(|drain_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      group      <= '0;
      last_group <= '0;
      word       <= '0;
      line_addr  <= '0;
      fill_addr  <= '0;
      first      <= '0;
      stop       <= '0;
      first_word <= '0;
      last_word  <= '0;
      first_bit  <= '0;
      last_bit   <= '0;
      fill_value <= 1'b0;
    end else if (abort) begin
      busy <= 1'b0;
    end else if (start) begin
      busy       <= ~empty;
      group      <= start_group;
      last_group <= 3'((row_stop - 5'd1) >> 2);
      word       <= word_first;
      line_addr  <= start_addr;
      fill_addr  <= start_addr;
      first      <= row_first;
      stop       <= row_stop;
      first_word <= word_first;
      last_word  <= word_last;
      first_bit  <= bit_first;
      last_bit   <= bit_last;
      fill_value <= value;
    end else if (step) begin
      if (word == last_word) begin
        busy      <= group != last_group;
        group     <= group + 3'd1;
        word      <= first_word;
        line_addr <= line_addr + 9'd80;
        fill_addr <= line_addr + 9'd80;
      end else begin
        word      <= word + 7'd1;
        fill_addr <= fill_addr + 9'd1;
      end
    end
  end

  // BANK ENABLES AND MASK
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fill_write[b] = step & ({group, 2'(b)} >= first) & ({group, 2'(b)} < stop);
    end
    fill_mask = {64{1'b1}};
    if (word == first_word) begin
      fill_mask = fill_mask & ({64{1'b1}} << first_bit);
    end
    if (word == last_word) begin
      fill_mask = fill_mask & ({64{1'b1}} >> (6'd63 - last_bit));
    end
  end

endmodule
