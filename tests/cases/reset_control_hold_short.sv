// Reset control
module octans_reset_control
(
  input  logic core_clk,
  input  logic load_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_reset,
  input  logic load_stopped,
  input  logic drained,
  output logic load_stop,
  output logic drain,
  output logic chip_rst_n,
  output logic core_open,
  output logic core_rst_n,
  output logic load_rst_n
);

  typedef enum logic [2:0] {
    IDLE,
    STOP,
    DRAIN,
    HOLD,
    RELEASE
  } step_t;

  step_t      step;
  logic       requested;
  logic       start;
  logic       stop_acknowledged;
  logic       requests_closed;
  logic       core_hold;
  logic       load_hold;
  logic [3:0] hold_count;

  // Release the chip reset for the soft reset sequencer
  // The sequencer has a synchronizer of its own, so that the reset it drives never clears it.
  octans_reset_sync u_chip_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .hold       (1'b0),
    .test_mode  (test_mode),
    .sync_rst_n (chip_rst_n)
  );

  // Bring the load port's acknowledge to the core side
  octans_sync u_stop_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (chip_rst_n),
    .d     (load_stopped),
    .q     (stop_acknowledged)
  );

  // Keep the command until the last sequence has been acknowledged back
  assign start = (step == IDLE) && requested && !stop_acknowledged;

  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      requested <= 1'b0;
    end else begin
      requested <= soft_reset || (requested && !start);
    end
  end

  // Step through the soft reset
  // The load port is stopped and the core drained before either domain enters
  // reset: a run or BIST is ended, and the loader takes every word that the
  // port took. The FIFO is judged empty only two cycles after the acknowledge,
  // because the acknowledge and the last word's write pointer change at one
  // load_clk edge and pass separate synchronizers. The load hold follows the
  // core reset and is released only once the core is out, so the load FIFO's
  // write pointer returns to 0 only while its read side is held. The load
  // reset asserts within two load_clk cycles of load_hold, well inside the 16
  // core cycles of the core hold.
  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      step <= IDLE;
      load_stop <= 1'b0;
      drain <= 1'b0;
      requests_closed <= 1'b0;
      core_hold <= 1'b0;
      load_hold <= 1'b0;
      hold_count <= 4'd0;
    end else begin
      case (step)
        IDLE: begin
          if (start) begin
            step <= STOP;
            load_stop <= 1'b1;
            drain <= 1'b1;
            requests_closed <= 1'b1;
          end
        end
        STOP: begin
          if (stop_acknowledged) begin
            step <= DRAIN;
            hold_count <= 4'd2;
          end
        end
        DRAIN: begin
          if (hold_count != 4'd0) begin
            hold_count <= hold_count - 4'd1;
          end else if (drained) begin
            step <= HOLD;
            drain <= 1'b0;
            core_hold <= 1'b1;
            hold_count <= 4'd3;
          end
        end
        HOLD: begin
          if (!core_rst_n) begin
            load_hold <= 1'b1;
          end
          if (hold_count != 4'd0) begin
            hold_count <= hold_count - 4'd1;
          end else begin
            step <= RELEASE;
            core_hold <= 1'b0;
            requests_closed <= 1'b0;
          end
        end
        default: begin
          if (core_rst_n) begin
            step <= IDLE;
            load_stop <= 1'b0;
            load_hold <= 1'b0;
          end
        end
      endcase
    end
  end

  // Let register requests in only while the core domain runs
  assign core_open = !requests_closed && core_rst_n;

  // Reset each domain through its own synchronizer
  // The holds enter each synchronizer as data, so the reset pins see only
  // rst_n or a register.
  octans_reset_sync u_core_reset_release (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .hold       (core_hold),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  octans_reset_sync u_load_reset_sync (
    .clk        (load_clk),
    .rst_n      (rst_n),
    .hold       (load_hold),
    .test_mode  (test_mode),
    .sync_rst_n (load_rst_n)
  );

endmodule
