// Two-port 256x32 context SRAM: port A reads, port B writes bytes.
module jbd_sram_ctx (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] rdata,

  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic [3:0]  byte_mask,

  input  logic        a_bist_enable,
  input  logic        a_bist_memory_enable,
  input  logic        a_bist_write,
  input  logic        a_bist_read,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_wdata,
  input  logic [31:0] a_bist_wmask,

  input  logic        b_bist_enable,
  input  logic        b_bist_memory_enable,
  input  logic        b_bist_write,
  input  logic        b_bist_read,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_wdata,
  input  logic [31:0] b_bist_wmask,
  output logic [31:0] b_rdata
);

  logic [31:0] write_bit_mask;

  assign write_bit_mask = {{8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}};

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (read_enable),
    .A_WEN      (1'b0),
    .A_REN      (read_enable),
    .A_ADDR     (read_addr),
    .A_DIN      (32'd0),
    .A_DLY      (1'b1),
    .A_DOUT     (rdata),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (a_bist_enable),
    .A_BIST_MEN (a_bist_memory_enable),
    .A_BIST_WEN (a_bist_write),
    .A_BIST_REN (a_bist_read),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN (a_bist_wdata),
    .A_BIST_BM  (a_bist_wmask),
    .B_CLK      (clk),
    .B_MEN      (write_enable),
    .B_WEN      (write_enable),
    .B_REN      (1'b0),
    .B_ADDR     (write_addr),
    .B_DIN      (wdata),
    .B_DLY      (1'b1),
    .B_DOUT     (b_rdata),
    .B_BM       (write_bit_mask),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (b_bist_enable),
    .B_BIST_MEN (b_bist_memory_enable),
    .B_BIST_WEN (b_bist_write),
    .B_BIST_REN (b_bist_read),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN (b_bist_wdata),
    .B_BIST_BM  (b_bist_wmask)
  );

endmodule
