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

  // Drive the pins from the synchronizers' last load_clk stage
  octans_sync u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done_level),
    .q     (done)
  );

  octans_sync u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_level),
    .q     (irq)
  );

endmodule
