// Clock gating check input: one of five flops behind a working gate, four behind a gate whose enable is tied high through a buffer
module octans (core_clk, rst_n, enable, d, q);
  input core_clk;
  input rst_n;
  input enable;
  input d;
  output [4:0] q;
  wire gated_clk;
  wire open_clk;
  wire high;
  wire high_buffered;

  sg13g2_tiehi u_tie (.L_HI(high));
  sg13g2_buf_2 u_tie_buffer (.A(high), .X(high_buffered));
  sg13g2_slgcp_1 u_gate (.CLK(core_clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
  sg13g2_slgcp_1 u_open_gate (.CLK(core_clk), .GATE(high_buffered), .SCE(1'b0), .GCLK(open_clk));
  sg13g2_dfrbpq_1 u_gated_0 (.CLK(gated_clk), .D(d), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 u_open_0 (.CLK(open_clk), .D(q[0]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 u_open_1 (.CLK(open_clk), .D(q[1]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 u_open_2 (.CLK(open_clk), .D(q[2]), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_dfrbpq_1 u_open_3 (.CLK(open_clk), .D(q[3]), .RESET_B(rst_n), .Q(q[4]));
endmodule
