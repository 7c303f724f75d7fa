// Reset synchronizer
module octans_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage;
  logic held;

  // Assert at once with rst_n, and a clock later while hold is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      held <= 1'b0;
    end else begin
      stage <= !hold;
      held <= stage;
    end
  end

  // Bypass in test mode so that the tester controls the reset directly
  // A kit mux keeps the bypass a single cell, so that in function only the
  // synchronizer drives the reset pins.
  sg13g2_mux2_2 u_bypass (
    .A0 (held),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
