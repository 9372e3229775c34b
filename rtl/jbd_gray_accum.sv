// Gray-decodes bit-planes into gray memory, eight cells a word.
module jbd_gray_accum (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,
  input  logic            clear,          // no planes: every cell is written 0
  input  logic [7:0]      width,          // 1 to 128
  input  logic [7:0]      height,         // 1 to 128
  input  logic [3:0]      plane_count,

  input  logic            pixel_valid,
  input  logic            pixel_value,
  output logic            pixel_ready,

  output logic            read_valid,
  output logic [1:0]      read_bank,
  output logic [8:0]      read_addr,
  output logic [2:0]      read_plane_bit,
  input  logic            read_grant,
  input  logic [3:0][7:0] gray_upper,     // bit j+1 of each cell of the captured words

  output logic            write_valid,
  output logic [1:0]      write_bank,
  output logic [8:0]      write_addr,
  output logic [63:0]     write_data,
  output logic [63:0]     write_mask,

  output logic [19:0]     progress,
  output logic            finished
);

  logic        active;
  logic        clearing;
  logic [6:0]  column;
  logic [6:0]  row;
  logic [3:0]  plane;
  logic [2:0]  plane_bit;
  logic        first_plane;
  logic [7:0]  raw;
  logic [7:0]  upper;
  logic        upper_valid;
  logic        complete;           // word assembled, waiting for its upper bits

  // READ PIPELINE
  logic        read1;
  logic        read2;
  logic [1:0]  read2_bank;
  logic [1:0]  read1_bank;

  // PENDING WRITE
  logic [6:0]  write_row;
  logic [3:0]  write_word;
  logic [3:0]  write_plane;

  logic [6:0]  last_column;
  logic [6:0]  last_row;
  logic        word_end;
  logic        upper_ready;
  logic [7:0]  upper_now;
  logic        take;
  logic        store;
  logic [7:0]  raw_next;
  logic [6:0]  clear_column;

  // BITMAP SHAPE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= 7'd0;
      last_row    <= 7'd0;
    end else if (start) begin
      last_column <= 7'(width - 8'd1);
      last_row    <= 7'(height - 8'd1);
    end
  end

  assign first_plane = (plane == 4'd0);
  assign plane_bit = 3'(plane_count - 4'd1 - plane);

  assign upper_now = read2 ? gray_upper[read2_bank] : upper;
  assign upper_ready = first_plane | upper_valid | read2;
  assign word_end = (column[2:0] == 3'd7) | (column == last_column);
  assign take = active & ~clearing & pixel_valid;
  assign raw_next = raw | ({7'd0, pixel_value} << column[2:0]);
  assign store = (take & word_end & upper_ready) | (complete & upper_ready);

  assign pixel_ready = ~complete & ~(pixel_valid & word_end & ~upper_ready);

  assign read_bank = row[1:0];
  assign read_addr = {row[6:2], column[6:3]};
  assign read_plane_bit = plane_bit;

  // Writes have the top priority on the gray banks, so each one is granted
  // in the cycle it is raised; the read of the next word on the same bank
  // then follows the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      clearing    <= 1'b0;
      column      <= 7'd0;
      row         <= 7'd0;
      plane       <= 4'd0;
      raw         <= 8'd0;
      upper       <= 8'd0;
      upper_valid <= 1'b0;
      complete    <= 1'b0;
      read_valid  <= 1'b0;
      read1       <= 1'b0;
      read2       <= 1'b0;
      read1_bank  <= 2'd0;
      read2_bank  <= 2'd0;
      write_valid <= 1'b0;
      write_row   <= 7'd0;
      write_word  <= 4'd0;
      write_plane <= 4'd0;
      write_data  <= 64'd0;
      write_mask  <= 64'd0;
      clear_column <= 7'd0;
    end else if (start) begin
      active      <= 1'b1;
      clearing    <= clear;
      column      <= 7'd0;
      row         <= 7'd0;
      plane       <= 4'd0;
      raw         <= 8'd0;
      upper_valid <= 1'b0;
      complete    <= 1'b0;
      read_valid  <= 1'b0;
      read1       <= 1'b0;
      read2       <= 1'b0;
      write_valid <= 1'b0;
      clear_column <= 7'd0;
    end else begin
      write_valid <= 1'b0;
      read1       <= read_valid & read_grant;
      read1_bank  <= read_bank;
      read2       <= read1;
      read2_bank  <= read1_bank;

      if (read_valid & read_grant) begin
        read_valid <= 1'b0;
      end
      if (read2) begin
        upper       <= gray_upper[read2_bank];
        upper_valid <= 1'b1;
      end

      if (active & clearing) begin
        write_valid <= 1'b1;
        write_row   <= row;
        write_word  <= clear_column[6:3];
        write_plane <= 4'd0;
        write_data  <= 64'd0;
        write_mask  <= {64{1'b1}};
        if ({clear_column[6:3], 3'd7} >= last_column) begin
          clear_column <= 7'd0;
          row          <= row + 7'd1;
          if (row == last_row) begin
            active <= 1'b0;
          end
        end else begin
          clear_column <= clear_column + 7'd8;
        end
      end else begin
        if (take) begin
          raw <= raw_next;
          if (word_end & ~upper_ready) begin
            complete <= 1'b1;
          end
        end

        if (store) begin
          write_valid <= 1'b1;
          write_row   <= row;
          write_word  <= column[6:3];
          write_plane <= plane;
          for (int i = 0; i < 8; i++) begin
            if (first_plane) begin
              write_data[8*i +: 8] <= {7'd0, complete ? raw[i] : raw_next[i]} << plane_bit;
            end else begin
              write_data[8*i +: 8] <= {7'd0, (complete ? raw[i] : raw_next[i]) ^ upper_now[i]} << plane_bit;
            end
            write_mask[8*i +: 8] <= first_plane ? 8'hFF : (8'd1 << plane_bit);
          end
          raw         <= 8'd0;
          complete    <= 1'b0;
          upper_valid <= 1'b0;

          // next word
          if (column == last_column) begin
            column <= 7'd0;
            if (row == last_row) begin
              row <= 7'd0;
              if (plane == plane_count - 4'd1) begin
                active <= 1'b0;
              end else begin
                plane      <= plane + 4'd1;
                read_valid <= 1'b1;
              end
            end else begin
              row        <= row + 7'd1;
              read_valid <= ~first_plane;
            end
          end else begin
            column     <= {column[6:3] + 4'd1, 3'd0};
            read_valid <= ~first_plane;
          end
        end else if (take & ~word_end) begin
          column <= column + 7'd1;
        end
      end
    end
  end

  assign write_bank = write_row[1:0];
  assign write_addr = {write_row[6:2], write_word};

  // The words before this position are in memory.
  always_comb begin
    if (write_valid) begin
      progress = {write_plane, 1'b0, write_row, 4'd0, write_word};
    end else if (active) begin
      progress = {plane, 1'b0, row, 4'd0, column[6:3]};
    end else begin
      progress = {plane_count, 16'd0};
    end
  end

  assign finished = ~active & ~write_valid;

endmodule
