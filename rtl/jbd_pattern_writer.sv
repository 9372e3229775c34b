// Writes collective bitmap rows into pattern memory as 16-bit pattern rows.
module jbd_pattern_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [4:0]  pattern_width,
  input  logic [4:0]  pattern_height,
  input  logic [8:0]  pattern_count,

  input  logic        pixel_valid,
  input  logic        pixel_value,

  output logic        write_valid,
  output logic        write_bank,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,

  output logic [19:0] progress,
  output logic        finished
);

  logic [3:0]  column;
  logic [7:0]  pattern;
  logic [4:0]  row;
  logic [15:0] field;
  logic        active;

  logic [7:0]  write_pattern;
  logic [4:0]  write_row;
  logic [15:0] write_field;

  logic [15:0] field_next;
  logic        field_end;
  logic        row_end;

  assign field_next = field | ({15'd0, pixel_value} << column);
  assign field_end = ({1'b0, column} == pattern_width - 5'd1);
  assign row_end = ({1'b0, pattern} == pattern_count - 9'd1);

  // Writes have the top priority on both banks, so a request is always
  // granted in the cycle it is raised.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column        <= 4'd0;
      pattern       <= 8'd0;
      row           <= 5'd0;
      field         <= 16'd0;
      active        <= 1'b0;
      write_valid   <= 1'b0;
      write_pattern <= 8'd0;
      write_row     <= 5'd0;
      write_field   <= 16'd0;
    end else if (start) begin
      column      <= 4'd0;
      pattern     <= 8'd0;
      row         <= 5'd0;
      field       <= 16'd0;
      active      <= 1'b1;
      write_valid <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      if (active & pixel_valid) begin
        if (field_end) begin
          write_valid   <= 1'b1;
          write_pattern <= pattern;
          write_row     <= row;
          write_field   <= field_next;
          field         <= 16'd0;
          column        <= 4'd0;
          if (row_end) begin
            pattern <= 8'd0;
            row     <= row + 5'd1;
            if (row == pattern_height - 5'd1) begin
              active <= 1'b0;
            end
          end else begin
            pattern <= pattern + 8'd1;
          end
        end else begin
          field  <= field_next;
          column <= column + 4'd1;
        end
      end
    end
  end

  assign write_bank = write_pattern[0];
  assign write_addr = {write_pattern[7:1], write_row[3:2]};
  assign write_data = {4{write_field}};
  assign write_mask = {48'd0, 16'hFFFF} << {write_row[1:0], 4'd0};

  // Everything before the position given is in memory.
  always_comb begin
    if (write_valid) begin
      progress = {4'd0, 3'd0, write_row, write_pattern};
    end else if (active) begin
      progress = {4'd0, 3'd0, row, pattern};
    end else begin
      progress = {4'd1, 16'd0};
    end
  end

  assign finished = ~active & ~write_valid;

endmodule
