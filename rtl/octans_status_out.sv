// Status outputs
module octans_status_out
(
  input  logic clk,
  input  logic rst_n,
  input  logic done_level,
  input  logic irq_level,
  output logic done,
  output logic irq
);
  assign done = 1'b0;
  assign irq = 1'b0;

endmodule
