// Reset control
module octans_reset_control
(
  input  logic core_clk,
  input  logic load_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_reset,
  output logic core_rst_n,
  output logic load_rst_n
);
  assign core_rst_n = rst_n;
  assign load_rst_n = rst_n;

endmodule
