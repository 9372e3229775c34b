// Access arbiter and read capture register of one band bank.
module jbd_band_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drain_read,
  input  logic [8:0]  drain_addr,

  input  logic        fill_write,
  input  logic [8:0]  fill_addr,
  input  logic        fill_value,
  input  logic [63:0] fill_mask,

  input  logic        lane_read,
  input  logic        lane_write,
  input  logic [8:0]  lane_addr,
  input  logic [63:0] lane_wdata,

  output logic        band_enable,
  output logic        band_write,
  output logic [8:0]  band_addr,
  output logic [63:0] band_wdata,
  output logic [63:0] band_wmask,
  input  logic [63:0] band_rdata,

  output logic [63:0] captured
);

  // PORT SELECT
  // The drain reads in read slots only and wins over the lane, which then
  // holds its read for the next slot. Fills never overlap lane traffic.
  always_comb begin
    band_enable = drain_read | fill_write | lane_read | lane_write;
    band_write  = 1'b0;
    band_addr   = lane_addr;
    band_wdata  = lane_wdata;
    band_wmask  = {64{1'b1}};
    if (drain_read) begin
      band_addr = drain_addr;
    end else if (fill_write) begin
      band_write = 1'b1;
      band_addr  = fill_addr;
      band_wdata = {64{fill_value}};
      band_wmask = fill_mask;
    end else if (lane_write) begin
      band_write = 1'b1;
    end
  end

  // READ CAPTURE
  // Loaded every cycle straight from the macro pins, with no logic in front,
  // because the read data arrives late in the cycle. The macro holds its
  // output between reads, so the register keeps the last word read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= band_rdata;
    end
  end

endmodule
