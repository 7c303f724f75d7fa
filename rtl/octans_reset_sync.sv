// Reset synchronizer
module octans_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      held <= 1'b0;
    end else begin
      stage <= 1'b1;
      held <= stage;
    end
  end

  // Bypass in test mode so that the tester controls the reset directly
  assign sync_rst_n = test_mode ? rst_n : held;

endmodule
