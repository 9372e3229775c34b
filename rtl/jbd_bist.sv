// Memory BIST controller running March C- on all eleven macros at once.
module jbd_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  output logic        clear,
  input  logic [11:0] collar_fail,
  output logic [10:0] pass,
  output logic        done_level,

  output logic        ctx_enable,
  output logic        ctx_a_memory_enable,
  output logic        ctx_b_memory_enable,
  output logic        ctx_write,
  output logic        ctx_read,
  output logic [7:0]  ctx_addr,
  output logic        ctx_value,

  output logic [2:0]  group_enable,
  output logic [2:0]  group_memory_enable,
  output logic [2:0]  group_write,
  output logic [2:0]  group_read,
  output logic [8:0]  group_addr [3],
  output logic [2:0]  group_value
);

  // Broadcast register to the collar pin registers, then the macro, the
  // capture register and the two compare stages: the last fail update lands DRAIN_CYCLES
  // after the sequencer finishes.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  // SEQUENCERS
  // The 512-word march and the two 256-word context marches (port A, then
  // port B) both take 5120 operations, so they finish together.
  logic       main_active;
  logic       main_operation;
  logic       main_write;
  logic       main_read;
  logic       main_value;
  logic [8:0] main_addr;
  logic       main_pass_unused;
  logic       main_finished;

  logic       context_active;
  logic       context_operation;
  logic       context_write;
  logic       context_read;
  logic       context_value;
  logic [7:0] context_addr;
  logic       context_port;
  logic       context_finished_unused;

  jbd_bist_march #(.ADDR_BITS(9), .PASSES(1)) u_march_main (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .active   (main_active),
    .operation(main_operation),
    .write    (main_write),
    .read     (main_read),
    .value    (main_value),
    .addr     (main_addr),
    .pass     (main_pass_unused),
    .finished (main_finished)
  );

  jbd_bist_march #(.ADDR_BITS(8), .PASSES(2)) u_march_context (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .active   (context_active),
    .operation(context_operation),
    .write    (context_write),
    .read     (context_read),
    .value    (context_value),
    .addr     (context_addr),
    .pass     (context_port),
    .finished (context_finished_unused)
  );

  // BROADCAST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_enable          <= 1'b0;
      ctx_a_memory_enable <= 1'b0;
      ctx_b_memory_enable <= 1'b0;
      ctx_write           <= 1'b0;
      ctx_read            <= 1'b0;
      ctx_addr            <= 8'd0;
      ctx_value           <= 1'b0;
    end else begin
      ctx_enable          <= context_active;
      ctx_a_memory_enable <= context_operation & ~context_port;
      ctx_b_memory_enable <= context_operation & context_port;
      ctx_write           <= context_operation & context_write;
      ctx_read            <= context_operation & context_read;
      ctx_addr            <= context_addr;
      ctx_value           <= context_value;
    end
  end

  // One register set per 512-word macro group (pattern, gray, band). The keep
  // attribute stops synthesis from merging the identical copies, which would
  // undo the fan-out split.
  for (genvar g = 0; g < 3; g++) begin : g_broadcast
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_enable[g]        <= 1'b0;
        group_memory_enable[g] <= 1'b0;
        group_write[g]         <= 1'b0;
        group_read[g]          <= 1'b0;
        group_addr[g]          <= 9'd0;
        group_value[g]         <= 1'b0;
      end else begin
        group_enable[g]        <= main_active;
        group_memory_enable[g] <= main_operation;
        group_write[g]         <= main_operation & main_write;
        group_read[g]          <= main_operation & main_read;
        group_addr[g]          <= main_addr;
        group_value[g]         <= main_value;
      end
    end
  end

  // COMPLETION
  logic [2:0] drain_count;
  logic       draining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear       <= 1'b0;
      draining    <= 1'b0;
      drain_count <= 3'd0;
      done        <= 1'b0;
      done_level  <= 1'b0;
      pass        <= 11'd0;
    end else begin
      clear <= start;
      done  <= 1'b0;
      if (main_finished) begin
        draining    <= 1'b1;
        drain_count <= 3'd0;
      end else if (draining) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == DRAIN_CYCLES) begin
          draining   <= 1'b0;
          done       <= 1'b1;
          done_level <= 1'b1;
          pass       <= ~{collar_fail[11:2], collar_fail[1] | collar_fail[0]};
        end
      end
    end
  end

endmodule
