// BIST collar of one macro port: pin registers, read capture and sticky compare.
module jbd_bist_collar #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 clear,

  input  logic                 enable_in,
  input  logic                 memory_enable_in,
  input  logic                 write_in,
  input  logic                 read_in,
  input  logic [ADDR_BITS-1:0] addr_in,
  input  logic                 value_in,

  output logic                 bist_enable,
  output logic                 bist_memory_enable,
  output logic                 bist_write,
  output logic                 bist_read,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_wdata,
  output logic [DATA_BITS-1:0] bist_wmask,
  input  logic [DATA_BITS-1:0] rdata,

  output logic                 fail
);

  // PIN REGISTERS
  logic value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable        <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write         <= 1'b0;
      bist_read          <= 1'b0;
      bist_addr          <= '0;
      value              <= 1'b0;
    end else begin
      bist_enable        <= enable_in;
      bist_memory_enable <= memory_enable_in;
      bist_write         <= write_in;
      bist_read          <= read_in;
      bist_addr          <= addr_in;
      value              <= value_in;
    end
  end

  assign bist_wdata = {DATA_BITS{value}};
  assign bist_wmask = {DATA_BITS{1'b1}};

  // READ CAPTURE
  // The capture register sits on a gated clock that opens only the cycle after
  // a BIST read, so it has no enable logic on the macro read data.
  logic                 read_done;
  logic                 expected_done;
  logic                 capture_clk;
  logic [DATA_BITS-1:0] captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done     <= 1'b0;
      expected_done <= 1'b0;
    end else begin
      read_done     <= bist_memory_enable & bist_read;
      expected_done <= value;
    end
  end

  jbd_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(test_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= rdata;
  end

  // COMPARE
  // The 64-bit compare is split over two cycles: a mismatch flag per byte,
  // then the OR into the sticky fail flag. Each collar keeps its own copy of
  // the expected value, so synthesis does not share one register across the
  // collars and their compares.
  localparam int BYTES = DATA_BITS / 8;

  logic             check;
  logic             check_late;
  (* keep *) logic  expected;
  logic [BYTES-1:0] byte_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check         <= 1'b0;
      check_late    <= 1'b0;
      expected      <= 1'b0;
      byte_mismatch <= '0;
      fail          <= 1'b0;
    end else begin
      check      <= read_done;
      check_late <= check;
      expected   <= expected_done;
      for (int index = 0; index < BYTES; index++) begin
        byte_mismatch[index] <= |(captured[index*8 +: 8] ^ {8{expected}});
      end
      if (clear) begin
        fail <= 1'b0;
      end else if (check_late && (|byte_mismatch)) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
