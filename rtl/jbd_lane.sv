// Composition lane that combines pattern rows into its band banks by read-modify-write.
module jbd_lane
  import jbd_pkg::LANES;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        read_slot,      // reads may issue in this cycle
  input  logic [3:0]  drain_read,
  input  logic        fill_busy,
  input  logic        abort,
  input  logic [3:0]  truth_table,    // new band bit, indexed by {old band bit, pattern bit}

  input  logic        row_valid,
  input  logic [1:0]  row_bank,
  input  logic [15:0] row_bits,
  input  logic [8:0]  row_addr,
  input  logic        row_two,
  input  logic [5:0]  row_first_bit,
  input  logic [5:0]  row_last_bit,
  input  logic [5:0]  row_offset,
  input  logic        row_first_high,
  output logic        row_pop,
  output logic        row_lock,

  output logic        lane_read,
  output logic        lane_write,
  output logic [1:0]  lane_bank,
  output logic [8:0]  lane_addr,
  output logic [63:0] lane_wdata,
  input  logic [63:0] captured_first,   // bank INDEX
  input  logic [63:0] captured_second,  // bank INDEX + LANES, if there is one

  output logic        busy
);

  localparam logic [1:0] FIRST_BANK  = 2'(INDEX);
  localparam logic [1:0] SECOND_BANK = 2'(INDEX + LANES);

  logic        lane_clk;
  logic        op_clk;
  logic        write_clk;
  logic        second;                // next op is the second word of the row
  logic        issue;
  logic        combine;
  logic        row_second_bank;
  logic [8:0]  issue_addr;

  logic        op_valid;
  logic        op_bank;               // 1 for SECOND_BANK
  logic [8:0]  op_addr;
  logic [15:0] op_bits;
  logic [5:0]  op_offset;
  logic        op_high;               // take the upper word of the shifted row
  logic [5:0]  op_first;
  logic [5:0]  op_last;

  logic        write_pending;
  logic        write_valid;           // write_data may be forwarded
  logic        write_bank;
  logic [8:0]  write_addr;
  logic [63:0] write_data;

  logic        forward;
  logic [63:0] old_word;
  logic [78:0] window;
  logic [63:0] pattern;
  logic [63:0] mask;
  logic [63:0] merged;

  // CLOCK GATES
  // The op and write-back registers load only on their enables, so they
  // sit behind their own gates instead of hold multiplexers.
  jbd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (row_valid | op_valid | write_pending | fill_busy | abort),
    .test_enable(test_mode),
    .gated_clk  (lane_clk)
  );

  jbd_clock_gate u_op_clock_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(test_mode),
    .gated_clk  (op_clk)
  );

  jbd_clock_gate u_write_clock_gate (
    .clk        (clk),
    .enable     (combine),
    .test_enable(test_mode),
    .gated_clk  (write_clk)
  );

  // ISSUE
  // A read goes out in a read slot unless the drain takes the bank, and its
  // write-back lands three cycles later in a write slot.
  assign row_second_bank = row_bank != FIRST_BANK;
  assign issue           = read_slot & row_valid & ~drain_read[row_bank] & ~abort;
  assign row_pop         = issue & (~row_two | second);
  assign issue_addr      = row_addr + {8'd0, second};
  assign row_lock        = second;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      second   <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      if (abort) begin
        second <= 1'b0;
      end else if (issue) begin
        second <= row_two & ~second;
      end
      if (issue) begin
        op_valid <= 1'b1;
      end else if (read_slot) begin
        op_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_bank   <= 1'b0;
      op_addr   <= '0;
      op_bits   <= '0;
      op_offset <= '0;
      op_high   <= 1'b0;
      op_first  <= '0;
      op_last   <= '0;
    end else begin
      op_bank   <= row_second_bank;
      op_addr   <= issue_addr;
      op_bits   <= row_bits;
      op_offset <= row_offset;
      op_high   <= second | row_first_high;
      op_first  <= second ? 6'd0 : row_first_bit;
      op_last   <= (row_two & ~second) ? 6'd63 : row_last_bit;
    end
  end

  // COMBINE
  // The op combines in the read slot after its capture. The previous op's
  // write-back is still one cycle away then, so a hit on its word takes the
  // held result instead of the stale capture.
  assign combine  = op_valid & read_slot;
  assign old_word = forward ? write_data : (op_bank ? captured_second : captured_first);

  assign window  = {63'd0, op_bits} << op_offset;
  assign pattern = op_high ? {49'd0, window[78:64]} : window[63:0];

  assign mask = ({64{1'b1}} << op_first) & ({64{1'b1}} >> (6'd63 - op_last));

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      merged[i] = mask[i] ? truth_table[{old_word[i], pattern[i]}] : old_word[i];
    end
  end

  // FORWARD FLAG
  // The hit of the op on the held write-back fans out to every bit of the
  // merge, so it is registered from the next op and write-back registers.
  // The loads follow the clock gates, including their test enable.
  logic        op_load;
  logic        write_load;
  logic        write_valid_next;
  logic        new_op_hit;
  logic        held_op_hit;

  assign op_load          = issue | test_mode;
  assign write_load       = combine | test_mode;
  assign write_valid_next = combine | (write_valid & ~fill_busy);
  assign new_op_hit       = write_load ? ((op_bank == row_second_bank) & (op_addr == issue_addr)) : ((write_bank == row_second_bank) & (write_addr == issue_addr));
  assign held_op_hit      = write_load | ((write_bank == op_bank) & (write_addr == op_addr));

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= write_valid_next & (op_load ? new_op_hit : held_op_hit);
    end
  end

  // WRITE-BACK
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      write_pending <= combine;
      if (combine) begin
        write_valid <= 1'b1;
      end else if (fill_busy) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_bank <= op_bank;
      write_addr <= op_addr;
      write_data <= merged;
    end
  end

  assign lane_read  = issue;
  assign lane_write = write_pending;
  assign lane_bank  = issue ? row_bank : (write_bank ? SECOND_BANK : FIRST_BANK);
  assign lane_addr  = issue ? issue_addr : write_addr;
  assign lane_wdata = write_data;

  assign busy = op_valid | write_pending;

endmodule
