// Sixteen-byte asynchronous host FIFO from HCLK to CLK with Gray-coded pointers.
module jbd_host_fifo (
  input  logic       hclk,
  input  logic       hclk_rst_n,
  input  logic [7:0] hdata,
  input  logic       hvalid,
  output logic       hready,

  input  logic       clk,
  input  logic       clk_rst_n,
  input  logic       read_rst_n,
  output logic [7:0] fifo_data,
  output logic       fifo_valid,
  input  logic       fifo_pop,
  output logic       fifo_empty,

  input  logic       host_hold_req,
  output logic       host_hold_ack,
  input  logic       flush_req,
  output logic       flush_ack,
  input  logic       host_block
);

  logic [7:0] storage [16];

  logic [4:0] write_ptr;
  logic [4:0] write_ptr_gray;
  logic [4:0] write_ptr_gray_sync;
  logic [4:0] read_ptr;
  logic [4:0] read_ptr_gray;
  logic [4:0] read_ptr_gray_sync;

  // POINTER CROSSINGS
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    jbd_sync u_write_ptr_sync (
      .clk  (clk),
      .rst_n(read_rst_n),
      .d    (write_ptr_gray[i]),
      .q    (write_ptr_gray_sync[i])
    );

    jbd_sync u_read_ptr_sync (
      .clk  (hclk),
      .rst_n(hclk_rst_n),
      .d    (read_ptr_gray[i]),
      .q    (read_ptr_gray_sync[i])
    );
  end

  // CONTROL CROSSINGS
  logic hold_sync;
  logic flush_sync;
  logic block_sync;
  logic hold_seen;
  logic hold_ack_hclk;
  logic flush_ack_hclk;

  jbd_sync u_hold_sync (
    .clk  (hclk),
    .rst_n(hclk_rst_n),
    .d    (host_hold_req),
    .q    (hold_sync)
  );

  jbd_sync u_flush_sync (
    .clk  (hclk),
    .rst_n(hclk_rst_n),
    .d    (flush_req),
    .q    (flush_sync)
  );

  jbd_sync #(.RESET_VALUE(1'b1)) u_block_sync (
    .clk  (hclk),
    .rst_n(hclk_rst_n),
    .d    (host_block),
    .q    (block_sync)
  );

  jbd_sync u_hold_ack_sync (
    .clk  (clk),
    .rst_n(clk_rst_n),
    .d    (hold_ack_hclk),
    .q    (host_hold_ack)
  );

  jbd_sync u_flush_ack_sync (
    .clk  (clk),
    .rst_n(clk_rst_n),
    .d    (flush_ack_hclk),
    .q    (flush_ack)
  );

  // WRITE SIDE
  logic       push;
  logic [4:0] write_ptr_next;
  logic [4:0] write_ptr_gray_next;
  logic       full_next;

  assign push                = hvalid & hready;
  assign write_ptr_next      = write_ptr + {4'd0, push};
  assign write_ptr_gray_next = write_ptr_next ^ (write_ptr_next >> 1);
  assign full_next           = (write_ptr_gray_next == {~read_ptr_gray_sync[4:3], read_ptr_gray_sync[2:0]});

  always_ff @(posedge hclk) begin
    if (push) begin
      storage[write_ptr[3:0]] <= hdata;
    end
  end

  // The hold acknowledge leaves one HCLK cycle after HREADY has fallen, so the
  // last accepted byte reaches the read side before the acknowledge does.
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      write_ptr      <= 5'd0;
      write_ptr_gray <= 5'd0;
      hready         <= 1'b0;
      hold_seen      <= 1'b0;
      hold_ack_hclk  <= 1'b0;
      flush_ack_hclk <= 1'b0;
    end else begin
      if (flush_sync) begin
        write_ptr      <= 5'd0;
        write_ptr_gray <= 5'd0;
      end else begin
        write_ptr      <= write_ptr_next;
        write_ptr_gray <= write_ptr_gray_next;
      end
      hready         <= ~full_next & ~hold_sync & ~block_sync & ~flush_sync;
      hold_seen      <= hold_sync;
      hold_ack_hclk  <= hold_seen;
      flush_ack_hclk <= flush_sync;
    end
  end

  // READ SIDE
  // The output register always holds the entry at the read pointer, so the
  // byte in it still occupies its storage slot and the FIFO takes exactly 16
  // bytes. An entry is stable for a cycle before its pointer arrives here.
  logic [4:0] read_ptr_next;
  logic [4:0] read_ptr_gray_next;

  assign read_ptr_next      = read_ptr + {4'd0, fifo_pop & fifo_valid};
  assign read_ptr_gray_next = read_ptr_next ^ (read_ptr_next >> 1);

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr      <= 5'd0;
      read_ptr_gray <= 5'd0;
      fifo_valid    <= 1'b0;
      fifo_data     <= 8'd0;
    end else begin
      read_ptr      <= read_ptr_next;
      read_ptr_gray <= read_ptr_gray_next;
      fifo_valid    <= (read_ptr_gray_next != write_ptr_gray_sync);
      fifo_data     <= storage[read_ptr_next[3:0]];
    end
  end

  assign fifo_empty = ~fifo_valid;

endmodule
