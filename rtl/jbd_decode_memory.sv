// Pattern and gray memory access of the decode group: bank arbitration and read capture.
module jbd_decode_memory (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             gray_mode,

  // previous-row fetches
  input  logic [1:0]       fetch_valid,
  input  logic [1:0][1:0]  fetch_bank,
  input  logic [1:0][8:0]  fetch_addr,
  input  logic [1:0][2:0]  fetch_plane_bit,
  input  logic [1:0]       fetch_first,
  input  logic [1:0][1:0]  fetch_field,      // pattern row within the word
  output logic [1:0]       fetch_grant,

  // pattern writer
  input  logic             pattern_write_valid,
  input  logic             pattern_write_bank,
  input  logic [8:0]       pattern_write_addr,
  input  logic [63:0]      pattern_write_data,
  input  logic [63:0]      pattern_write_mask,

  // Gray accumulator
  input  logic             gray_read_valid,
  input  logic [1:0]       gray_read_bank,
  input  logic [8:0]       gray_read_addr,
  input  logic [2:0]       gray_read_plane_bit,
  output logic             gray_read_grant,
  input  logic             gray_write_valid,
  input  logic [1:0]       gray_write_bank,
  input  logic [8:0]       gray_write_addr,
  input  logic [63:0]      gray_write_data,
  input  logic [63:0]      gray_write_mask,

  // memories
  output logic [1:0]       pat_enable,
  output logic [1:0]       pat_write,
  output logic [8:0]       pat_addr [2],
  output logic [63:0]      pat_wdata [2],
  output logic [63:0]      pat_wmask [2],
  input  logic [63:0]      pat_rdata [2],
  output logic [3:0]       gray_enable,
  output logic [3:0]       gray_write,
  output logic [8:0]       gray_addr [4],
  output logic [63:0]      gray_wdata [4],
  output logic [63:0]      gray_wmask [4],
  input  logic [63:0]      gray_rdata [4],

  // captured read data
  output logic [1:0][15:0] pat_field,
  output logic [3:0][7:0]  gray_raw,
  output logic [3:0][7:0]  gray_upper
);

  // PATTERN BANKS
  // Writer first, then the row y-2 fetch, then row y-1.
  logic [1:0] pat_grant0;
  logic [1:0] pat_grant1;
  logic [1:0][1:0] read_field;

  always_comb begin
    pat_grant0 = 2'b00;
    pat_grant1 = 2'b00;
    read_field = '0;
    for (int b = 0; b < 2; b++) begin
      pat_enable[b] = 1'b0;
      pat_write[b]  = 1'b0;
      pat_addr[b]   = 9'd0;
      pat_wdata[b]  = pattern_write_data;
      pat_wmask[b]  = pattern_write_mask;
      if (pattern_write_valid & (pattern_write_bank == b[0])) begin
        pat_enable[b] = 1'b1;
        pat_write[b]  = 1'b1;
        pat_addr[b]   = pattern_write_addr;
      end else if (~gray_mode & fetch_valid[1] & (fetch_bank[1][0] == b[0])) begin
        pat_enable[b] = 1'b1;
        pat_addr[b]   = fetch_addr[1];
        pat_grant1[b] = 1'b1;
        read_field[b] = fetch_field[1];
      end else if (~gray_mode & fetch_valid[0] & (fetch_bank[0][0] == b[0])) begin
        pat_enable[b] = 1'b1;
        pat_addr[b]   = fetch_addr[0];
        pat_grant0[b] = 1'b1;
        read_field[b] = fetch_field[0];
      end
    end
  end

  // GRAY BANKS
  // Accumulator write, accumulator read, then the fetches.
  logic [3:0] gray_grant0;
  logic [3:0] gray_grant1;
  logic [3:0] gray_grant_accum;
  logic [3:0] read_here;
  logic [3:0][2:0] read_plane_bit;
  logic [3:0] read_first;

  always_comb begin
    gray_grant0      = 4'd0;
    gray_grant1      = 4'd0;
    gray_grant_accum = 4'd0;
    read_here        = 4'd0;
    read_plane_bit   = '0;
    read_first       = 4'd0;
    for (int b = 0; b < 4; b++) begin
      gray_enable[b] = 1'b0;
      gray_write[b]  = 1'b0;
      gray_addr[b]   = 9'd0;
      gray_wdata[b]  = gray_write_data;
      gray_wmask[b]  = gray_write_mask;
      if (gray_write_valid & (gray_write_bank == b[1:0])) begin
        gray_enable[b] = 1'b1;
        gray_write[b]  = 1'b1;
        gray_addr[b]   = gray_write_addr;
      end else if (gray_read_valid & (gray_read_bank == b[1:0])) begin
        gray_enable[b]       = 1'b1;
        gray_addr[b]         = gray_read_addr;
        gray_grant_accum[b]  = 1'b1;
        read_here[b]         = 1'b1;
        read_plane_bit[b]    = gray_read_plane_bit;
      end else if (gray_mode & fetch_valid[1] & (fetch_bank[1] == b[1:0])) begin
        gray_enable[b]    = 1'b1;
        gray_addr[b]      = fetch_addr[1];
        gray_grant1[b]    = 1'b1;
        read_here[b]      = 1'b1;
        read_plane_bit[b] = fetch_plane_bit[1];
        read_first[b]     = fetch_first[1];
      end else if (gray_mode & fetch_valid[0] & (fetch_bank[0] == b[1:0])) begin
        gray_enable[b]    = 1'b1;
        gray_addr[b]      = fetch_addr[0];
        gray_grant0[b]    = 1'b1;
        read_here[b]      = 1'b1;
        read_plane_bit[b] = fetch_plane_bit[0];
        read_first[b]     = fetch_first[0];
      end
    end
  end

  assign fetch_grant[0] = (|pat_grant0) | (|gray_grant0);
  assign fetch_grant[1] = (|pat_grant1) | (|gray_grant1);
  assign gray_read_grant = |gray_grant_accum;

  // CAPTURE
  // Read data is registered straight from the macro pins; the plane of each
  // gray read travels with it to pick the cell bits afterwards.
  logic [1:0][63:0] pat_word;
  logic [1:0][1:0]  field1;
  logic [1:0][1:0]  field2;
  logic [3:0][63:0] gray_word;
  logic [3:0][2:0]  plane_bit1;
  logic [3:0][2:0]  plane_bit2;
  logic [3:0]       first1;
  logic [3:0]       first2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pat_word   <= '0;
      field1     <= '0;
      field2     <= '0;
      gray_word  <= '0;
      plane_bit1 <= '0;
      plane_bit2 <= '0;
      first1     <= 4'd0;
      first2     <= 4'd0;
    end else begin
      pat_word[0] <= pat_rdata[0];
      pat_word[1] <= pat_rdata[1];
      for (int b = 0; b < 2; b++) begin
        if (pat_enable[b] & ~pat_write[b]) begin
          field1[b] <= read_field[b];
        end
      end
      field2 <= field1;
      for (int b = 0; b < 4; b++) begin
        gray_word[b] <= gray_rdata[b];
        if (read_here[b]) begin
          plane_bit1[b] <= read_plane_bit[b];
          first1[b]     <= read_first[b];
        end
      end
      plane_bit2 <= plane_bit1;
      first2     <= first1;
    end
  end

  // PATTERN ROWS
  for (genvar b = 0; b < 2; b++) begin : g_pattern_row
    assign pat_field[b] = pat_word[b][16*field2[b] +: 16];
  end

  // CELL BITS
  // Stored bit j XOR stored bit j+1 gives the raw bit of plane j; bit j+1
  // is taken as 0 on the first plane.
  for (genvar b = 0; b < 4; b++) begin : g_gray_bank
    for (genvar i = 0; i < 8; i++) begin : g_cell
      logic [1:0] cell_bits;

      assign cell_bits = 2'({1'b0, gray_word[b][8*i +: 8]} >> plane_bit2[b]);
      assign gray_upper[b][i] = cell_bits[1];
      assign gray_raw[b][i] = cell_bits[0] ^ (gray_upper[b][i] & ~first2[b]);
    end
  end

endmodule
