// Bit stream of one previous row of the bitmap, read ahead from pattern or gray memory.
module jbd_row_stream (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             gray_mode,
  input  logic [3:0]       plane_count,
  input  logic [7:0]       data_rows,     // rows fetched per plane
  input  logic [8:0]       chunk_count,   // chunks per row
  input  logic [4:0]       chunk_width,
  input  logic [4:0]       last_width,    // width of the last chunk of a row
  input  logic [13:0]      first_zeros,
  input  logic [13:0]      plane_zeros,

  input  logic             pop,
  output logic             lead,
  output logic             lead_valid,

  input  logic [19:0]      progress,      // first {plane, row, chunk} not yet written
  output logic             request,
  output logic [1:0]       request_bank,
  output logic [8:0]       request_addr,
  output logic [2:0]       request_plane_bit,
  output logic             request_first,
  output logic [1:0]       request_field,
  input  logic             grant,

  input  logic [1:0][15:0] pat_field,
  input  logic [3:0][7:0]  gray_raw
);

  typedef enum logic [1:0] {
    OFF,
    ZERO,
    DATA,
    TAIL
  } phase_t;

  phase_t      phase;
  logic [13:0] zero_left;
  logic [3:0]  plane;
  logic [7:0]  row;
  logic [7:0]  chunk;

  // QUEUE
  logic [2:0][15:0] queue_bits;
  logic [2:0][4:0]  queue_width;
  logic [2:0]       queue_full;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [1:0]       count;

  logic [15:0] current_bits;
  logic [4:0]  current_left;

  // RETURN PIPELINE
  logic        return1_valid;
  logic [1:0]  return1_slot;
  logic [1:0]  return1_bank;
  logic        return2_valid;
  logic [1:0]  return2_slot;
  logic [1:0]  return2_bank;

  // PRODUCER
  logic        last_chunk;
  logic        last_row;
  logic        last_plane;
  logic        written;
  logic        position_moved;     // started or moved in the zero phase at the last edge
  logic        produce_zero;
  logic        produce_data;
  logic        produce;
  logic [4:0]  zero_width;
  logic [4:0]  data_width;

  assign last_chunk = ({1'b0, chunk} == chunk_count - 9'd1);
  assign last_row = (row == data_rows - 8'd1);
  assign last_plane = (plane == plane_count - 4'd1);

  assign zero_width = ((phase == ZERO) & (zero_left < 14'd16)) ? zero_left[4:0] : 5'd16;
  assign data_width = last_chunk ? last_width : chunk_width;

  assign request = (phase == DATA) & (count != 2'd3) & written & ~position_moved;
  assign produce_zero = ((phase == ZERO) | (phase == TAIL)) & (count != 2'd3);
  assign produce_data = request & grant;
  assign produce = produce_zero | produce_data;

  assign request_bank = gray_mode ? row[1:0] : {1'b0, chunk[0]};
  assign request_addr = gray_mode ? {row[6:2], chunk[3:0]} : {chunk[7:1], row[3:2]};
  assign request_plane_bit = 3'(plane_count - 4'd1 - plane);
  assign request_first = (plane == 4'd0);
  assign request_field = row[1:0];

  // WRITTEN CHECK
  // The compare against the writer's progress is registered to keep it off
  // the grant path, for this position and for the one after the next data
  // chunk. Progress only grows, so a flag that is a cycle old is safe. After
  // a plane change in the zero phase the flags are a cycle stale, so no
  // request is raised then.
  logic [19:0] position_here;
  logic [19:0] position_next_chunk;
  logic [19:0] position_next_row;
  logic [19:0] position_next_plane;
  logic        written_next_chunk;
  logic        written_next_row;
  logic        written_next_plane;
  logic        written_here;
  logic        written_ahead;
  logic        data_moved;

  assign position_here = {plane, row, chunk};

  // The three candidates for the next position are compared before the
  // last chunk and last row select, because those decodes settle late.
  assign position_next_chunk = {plane, row, chunk + 8'd1};
  assign position_next_row   = {plane, row + 8'd1, 8'd0};
  assign position_next_plane = {plane + 4'd1, 8'd0, 8'd0};

  assign written_next_chunk = (position_next_chunk < progress);
  assign written_next_row   = (position_next_row < progress);
  assign written_next_plane = (position_next_plane < progress);

  assign written = data_moved ? written_ahead : written_here;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_here   <= 1'b0;
      written_ahead  <= 1'b0;
      data_moved     <= 1'b0;
      position_moved <= 1'b1;
    end else begin
      written_here   <= (position_here < progress);
      written_ahead  <= last_chunk ? (last_row ? written_next_plane : written_next_row) : written_next_chunk;
      data_moved     <= produce_data & ~start;
      position_moved <= start | (produce_zero & (phase == ZERO));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= OFF;
      zero_left <= 14'd0;
      plane     <= 4'd0;
      row       <= 8'd0;
      chunk     <= 8'd0;
    end else if (start) begin
      phase     <= ZERO;
      zero_left <= first_zeros;
      plane     <= 4'd0;
      row       <= 8'd0;
      chunk     <= 8'd0;
    end else if (produce_zero & (phase == ZERO)) begin
      zero_left <= zero_left - {9'd0, zero_width};
      if (zero_left <= 14'd16) begin
        if (data_rows != 8'd0) begin
          phase <= DATA;
        end else if (last_plane) begin
          phase <= TAIL;
        end else begin
          plane     <= plane + 4'd1;
          zero_left <= plane_zeros;
        end
      end
    end else if (produce_data) begin
      chunk <= chunk + 8'd1;
      if (last_chunk) begin
        chunk <= 8'd0;
        row   <= row + 8'd1;
        if (last_row) begin
          row <= 8'd0;
          if (last_plane) begin
            phase <= TAIL;
          end else begin
            phase     <= ZERO;
            plane     <= plane + 4'd1;
            zero_left <= plane_zeros;
          end
        end
      end
    end
  end

  // CONSUMER
  logic [4:0]  left_after_pop;
  logic        load;

  logic        left_one;
  logic        head_full;

  assign lead = current_bits[0];
  assign lead_valid = (current_left != 5'd0);

  // The pop comes late from the decoder, so it only gates flags formed
  // from registers.
  assign left_one = (current_left == 5'd1);
  assign head_full = queue_full[head];
  assign left_after_pop = (pop & lead_valid) ? current_left - 5'd1 : current_left;
  assign load = head_full & (~lead_valid | (pop & left_one));

  // RETURNED DATA
  logic [15:0] returned_bits;

  assign returned_bits = gray_mode ? {8'd0, gray_raw[return2_bank]} : pat_field[return2_bank[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return1_valid <= 1'b0;
      return1_slot  <= 2'd0;
      return1_bank  <= 2'd0;
      return2_valid <= 1'b0;
      return2_slot  <= 2'd0;
      return2_bank  <= 2'd0;
    end else begin
      return1_valid <= produce_data & ~start;
      return1_slot  <= tail;
      return1_bank  <= request_bank;
      return2_valid <= return1_valid & ~start;
      return2_slot  <= return1_slot;
      return2_bank  <= return1_bank;
    end
  end

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_bits   <= '0;
      queue_width  <= '0;
      queue_full   <= 3'd0;
      head         <= 2'd0;
      tail         <= 2'd0;
      count        <= 2'd0;
      current_bits <= 16'd0;
      current_left <= 5'd0;
    end else if (start) begin
      queue_full   <= 3'd0;
      head         <= 2'd0;
      tail         <= 2'd0;
      count        <= 2'd0;
      current_bits <= 16'd0;
      current_left <= 5'd0;
    end else begin
      if (produce) begin
        queue_width[tail] <= produce_zero ? zero_width : data_width;
        queue_bits[tail]  <= 16'd0;
        queue_full[tail]  <= produce_zero;
        tail              <= next_slot(tail);
      end

      if (return2_valid) begin
        queue_bits[return2_slot] <= returned_bits;
        queue_full[return2_slot] <= 1'b1;
      end

      if (load) begin
        current_bits     <= queue_bits[head];
        current_left     <= queue_width[head];
        queue_full[head] <= 1'b0;
        head             <= next_slot(head);
      end else if (pop & lead_valid) begin
        current_bits <= {1'b0, current_bits[15:1]};
        current_left <= left_after_pop;
      end

      count <= count + {1'b0, produce} - {1'b0, load};
    end
  end

endmodule
