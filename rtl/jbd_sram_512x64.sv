// Single-port 512x64 SRAM macro with its BIST port.
module jbd_sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask
);

  // A_CLK and A_BIST_CLK share one net, so a BIST_EN change can never see
  // two clock edges of different arrival.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (rdata),
    .A_BM       (wmask),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_memory_enable),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_wdata),
    .A_BIST_BM  (bist_wmask)
  );

endmodule
