// BIST check input: a constraint bank memory whose bit 5 always reads 0
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] words [0:255];
  reg [31:0] a_read;
  reg [31:0] b_read;

  wire       a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire       a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire       a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire       a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire       b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire       b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire       b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire       b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // Store with bit 5 stuck at 0
  always @(posedge a_clk) begin
    if (a_men && a_wen) words[a_addr] <= (words[a_addr] & ~a_bm | a_din & a_bm) & ~32'h20;
    else if (a_men && a_ren) a_read <= words[a_addr];
  end

  always @(posedge b_clk) begin
    if (b_men && b_wen) words[b_addr] <= (words[b_addr] & ~b_bm | b_din & b_bm) & ~32'h20;
    else if (b_men && b_ren) b_read <= words[b_addr];
  end

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule
