// Constraint bank memory
module octans_bank_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        bist_clk,
  input  logic        bist_enable,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [7:0]  bist_write_address,
  input  logic [31:0] bist_write_data
);

  // Port A reads, port B writes, in function and in BIST alike
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read_enable),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_read_address),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_write_enable),
    .B_BIST_WEN  (bist_write_enable),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_write_address),
    .B_BIST_DIN  (bist_write_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Check the same-address rule
  // The macro leaves a same-edge read and write of one address undefined,
  // while its simulation model returns the old word, so the pipeline must never do it.
  always @(posedge clk) begin
    if (!bist_enable)
      assert ((read_enable && write_enable && read_address == write_address) !== 1'b1)
        else $error("bank read and write of address %0d at one edge", read_address);
  end

endmodule
