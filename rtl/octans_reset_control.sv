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

  logic       chip_rst_n;
  logic       soft_hold;
  logic [3:0] hold_count;

  // Release the chip reset for the soft reset timer
  // The timer has a synchronizer of its own, so that the reset it drives never clears it.
  octans_reset_sync u_chip_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .hold       (1'b0),
    .test_mode  (test_mode),
    .sync_rst_n (chip_rst_n)
  );

  // Hold the soft reset for 16 core cycles
  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      soft_hold <= 1'b0;
      hold_count <= 4'd0;
    end else if (soft_reset) begin
      soft_hold <= 1'b1;
      hold_count <= 4'd15;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end else begin
      soft_hold <= 1'b0;
    end
  end

  // Reset each domain through its own synchronizer
  // The soft reset enters each synchronizer as data, so the reset pins see only
  // rst_n or a register. Both domains are held together for most of the 16 cycles,
  // so the two FIFO pointers restart together.
  octans_reset_sync u_core_reset_release (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .hold       (soft_hold),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  octans_reset_sync u_load_reset_sync (
    .clk        (load_clk),
    .rst_n      (rst_n),
    .hold       (soft_hold),
    .test_mode  (test_mode),
    .sync_rst_n (load_rst_n)
  );

endmodule
