// Pattern fetch that reads pattern words ahead and hands each row to the lane of its band bank.
module jbd_pattern_fetch
  import jbd_pkg::LANES;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              abort,
  input  logic              buffer,           // half-band buffer being composed

  input  logic              cell_valid,
  output logic              cell_ready,
  input  logic [7:0]        cell_pattern,
  input  logic [3:0]        cell_row_first,
  input  logic [3:0]        cell_row_last,
  input  logic [5:0]        cell_line,        // half-band line of pattern row 0, signed
  input  logic [6:0]        cell_word,
  input  logic              cell_two,
  input  logic [5:0]        cell_first_bit,
  input  logic [5:0]        cell_last_bit,
  input  logic [5:0]        cell_offset,
  input  logic              cell_first_high,

  output logic [1:0]        pat_enable,
  output logic [8:0]        pat_addr [2],
  input  logic [63:0]       pat_rdata [2],

  output logic [LANES-1:0]  row_valid,
  output logic [1:0]        row_bank [LANES],
  output logic [15:0]       row_bits [LANES],
  output logic [8:0]        row_addr [LANES],
  output logic [LANES-1:0]  row_two,
  output logic [5:0]        row_first_bit [LANES],
  output logic [5:0]        row_last_bit [LANES],
  output logic [5:0]        row_offset [LANES],
  output logic [LANES-1:0]  row_first_high,
  input  logic [LANES-1:0]  row_pop,
  input  logic [LANES-1:0]  row_lock,         // lane is between the two words of a row

  output logic              idle
);

  localparam int ENTRY_BITS = 45;

  // CELL REGISTER
  logic        cell_loaded;
  logic [7:0]  pattern;
  logic [3:0]  row_first;
  logic [3:0]  row_last;
  logic [5:0]  line;
  logic [1:0]  word_index;
  logic [6:0]  word;
  logic        two;
  logic [5:0]  first_bit;
  logic [5:0]  last_bit;
  logic [5:0]  offset;
  logic        first_high;

  logic        issue;
  logic        last_word;
  logic [3:0]  word_rows;             // rows of the current word inside the cell
  logic [3:0]  bank_rows;             // the same rows by the bank they land in
  logic [3:0]  credit;

  // READS IN FLIGHT
  logic        fetch_valid [2];
  logic        fetch_pattern_bank [2];
  logic [3:0]  fetch_banks [2];
  logic [5:0]  fetch_line [2];
  logic [26:0] fetch_columns [2];

  logic [63:0] pattern_captured [2];

  // BANK QUEUES
  logic [1:0]            queue_count [4];
  logic [ENTRY_BITS-1:0] queue_head [4];
  logic [ENTRY_BITS-1:0] queue_tail [4];
  logic [3:0]            push;
  logic [3:0]            pop;
  logic [ENTRY_BITS-1:0] push_entry [4];

  assign last_word  = word_index == row_last[3:2];
  assign issue      = cell_loaded & (&credit) & ~abort;
  assign cell_ready = ~cell_loaded | (issue & last_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_loaded <= 1'b0;
      pattern     <= '0;
      row_first   <= '0;
      row_last    <= '0;
      line        <= '0;
      word_index  <= '0;
      word        <= '0;
      two         <= 1'b0;
      first_bit   <= '0;
      last_bit    <= '0;
      offset      <= '0;
      first_high  <= 1'b0;
    end else if (abort) begin
      cell_loaded <= 1'b0;
    end else if (cell_ready & cell_valid) begin
      cell_loaded <= 1'b1;
      pattern     <= cell_pattern;
      row_first   <= cell_row_first;
      row_last    <= cell_row_last;
      line        <= cell_line;
      word_index  <= cell_row_first[3:2];
      word        <= cell_word;
      two         <= cell_two;
      first_bit   <= cell_first_bit;
      last_bit    <= cell_last_bit;
      offset      <= cell_offset;
      first_high  <= cell_first_high;
    end else if (issue) begin
      cell_loaded <= ~last_word;
      word_index  <= word_index + 2'd1;
    end
  end

  // ROW SELECTION
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_rows[j] = ({word_index, 2'(j)} >= row_first) & ({word_index, 2'(j)} <= row_last);
    end
    for (int b = 0; b < 4; b++) begin
      bank_rows[b] = word_rows[2'(b) - line[1:0]];
    end
  end

  // A queue takes a row only while its count plus the rows in flight leaves
  // room for it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit[b] = ~bank_rows[b]
                | ({1'b0, queue_count[b]} + {2'd0, fetch_valid[0] & fetch_banks[0][b]}
                   + {2'd0, fetch_valid[1] & fetch_banks[1][b]} < 3'd2);
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pat_enable[m] = issue & (pattern[0] == 1'(m));
      pat_addr[m]   = {pattern[7:1], word_index};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        fetch_valid[s]        <= 1'b0;
        fetch_pattern_bank[s] <= 1'b0;
        fetch_banks[s]        <= '0;
        fetch_line[s]         <= '0;
        fetch_columns[s]      <= '0;
      end
    end else begin
      fetch_valid[0]        <= issue;
      fetch_pattern_bank[0] <= pattern[0];
      fetch_banks[0]        <= bank_rows;
      fetch_line[0]         <= line + {2'd0, word_index, 2'd0};
      fetch_columns[0]      <= {word, two, first_bit, last_bit, offset, first_high};
      fetch_valid[1]        <= fetch_valid[0] & ~abort;
      fetch_pattern_bank[1] <= fetch_pattern_bank[0];
      fetch_banks[1]        <= fetch_banks[0];
      fetch_line[1]         <= fetch_line[0];
      fetch_columns[1]      <= fetch_columns[0];
      if (abort) begin
        fetch_valid[0] <= 1'b0;
        fetch_valid[1] <= 1'b0;
      end
    end
  end

  // PATTERN CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_captured[0] <= '0;
      pattern_captured[1] <= '0;
    end else begin
      pattern_captured[0] <= pat_rdata[0];
      pattern_captured[1] <= pat_rdata[1];
    end
  end

  // PUSH
  // Four consecutive rows land in four different banks, one row a queue.
  always_comb begin
    logic [1:0]  row;
    logic [1:0]  group;
    logic [8:0]  base;
    logic [6:0]  column_word;
    for (int b = 0; b < 4; b++) begin
      row         = 2'(b) - fetch_line[1][1:0];
      group       = 2'((fetch_line[1][3:0] + {2'd0, row}) >> 2);
      column_word = fetch_columns[1][26:20];
      case (group)
        2'd1:    base = 9'd80;
        2'd2:    base = 9'd160;
        default: base = 9'd0;
      endcase
      base          = base + (buffer ? 9'd240 : 9'd0);
      push[b]       = fetch_valid[1] & fetch_banks[1][b];
      push_entry[b] = {pattern_captured[fetch_pattern_bank[1]][16*row +: 16],
                       base + {2'd0, column_word},
                       fetch_columns[1][19:0]};
    end
  end

  // QUEUES
  // Two-entry queues that shift toward the head, so the head feeds the lane
  // straight from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        queue_count[b] <= '0;
        queue_head[b]  <= '0;
        queue_tail[b]  <= '0;
      end
    end else if (abort) begin
      for (int b = 0; b < 4; b++) begin
        queue_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        case ({push[b], pop[b]})
          2'b10: begin
            queue_count[b] <= queue_count[b] + 2'd1;
            if (queue_count[b] == 2'd0) begin
              queue_head[b] <= push_entry[b];
            end else begin
              queue_tail[b] <= push_entry[b];
            end
          end
          2'b01: begin
            queue_count[b] <= queue_count[b] - 2'd1;
            queue_head[b]  <= queue_tail[b];
          end
          2'b11: begin
            if (queue_count[b] == 2'd1) begin
              queue_head[b] <= push_entry[b];
            end else begin
              queue_head[b] <= queue_tail[b];
              queue_tail[b] <= push_entry[b];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // LANE SELECTION
  // With fewer than four lanes a lane serves two banks and alternates
  // between their queues. The choice holds while the lane is between the
  // two words of a row.
  logic [LANES-1:0] prefer_second;
  logic [1:0]       lane_select [LANES];
  logic [1:0]       held_select [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [1:0] first_bank;
      logic [1:0] second_bank;
      logic       has_second;
      first_bank  = 2'(k);
      second_bank = 2'(k + LANES);
      has_second  = (k + LANES) < 4;
      if (has_second & row_lock[k]) begin
        lane_select[k] = held_select[k];
      end else if (has_second & ((prefer_second[k] & (queue_count[second_bank] != 2'd0))
                                 | (queue_count[first_bank] == 2'd0))) begin
        lane_select[k] = second_bank;
      end else begin
        lane_select[k] = first_bank;
      end
      row_valid[k]      = queue_count[lane_select[k]] != 2'd0;
      row_bank[k]       = lane_select[k];
      row_bits[k]       = queue_head[lane_select[k]][44:29];
      row_addr[k]       = queue_head[lane_select[k]][28:20];
      row_two[k]        = queue_head[lane_select[k]][19];
      row_first_bit[k]  = queue_head[lane_select[k]][18:13];
      row_last_bit[k]   = queue_head[lane_select[k]][12:7];
      row_offset[k]     = queue_head[lane_select[k]][6:1];
      row_first_high[k] = queue_head[lane_select[k]][0];
    end
  end

  always_comb begin
    pop = '0;
    for (int k = 0; k < LANES; k++) begin
      if (row_pop[k]) begin
        pop[lane_select[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_second <= '0;
      for (int k = 0; k < LANES; k++) begin
        held_select[k] <= 2'(k);
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        held_select[k] <= lane_select[k];
        if (row_pop[k]) begin
          prefer_second[k] <= lane_select[k] == 2'(k);
        end
      end
    end
  end

  // STATUS
  always_comb begin
    idle = ~cell_loaded & ~fetch_valid[0] & ~fetch_valid[1];
    for (int b = 0; b < 4; b++) begin
      idle = idle & (queue_count[b] == 2'd0);
    end
  end

endmodule
