// Clock gating check input: two of five flops behind a gate, the rest on buffered and inverted root clocks
module octans (core_clk, rst_n, enable, d, q);
  input core_clk;
  input rst_n;
  input enable;
  input d;
  output [4:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire inverted_clk;

  sg13g2_slgcp_1 u_gate (.CLK(core_clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
  sg13g2_buf_4 u_buffer (.A(core_clk), .X(buffered_clk));
  sg13g2_inv_2 u_inverter (.A(buffered_clk), .Y(inverted_clk));
  sg13g2_dfrbpq_1 u_gated_0 (.CLK(gated_clk), .D(d), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 u_gated_1 (.CLK(gated_clk), .D(q[0]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 u_root_0 (.CLK(core_clk), .D(q[1]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 u_root_1 (.CLK(buffered_clk), .D(q[2]), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_sdfrbpq_1 u_root_2 (.CLK(inverted_clk), .D(q[3]), .RESET_B(rst_n), .SCD(d), .SCE(1'b0), .Q(q[4]));
endmodule
