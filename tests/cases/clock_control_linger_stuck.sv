// Root clock gate enables, with the run gate's count mutated as sign-off's surviving mutant 15 of release 1.2:
// bit 0 of the count is inverted ahead of the decrement, so the count never runs out
module octans_clock_control #(
  parameter int unsigned LINGER = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request_seen,
  input  logic fifo_empty,
  input  logic loader_busy,
  input  logic halted,
  input  logic readout_busy,
  input  logic bist_busy,
  output logic host_enable,
  output logic run_enable,
  output logic bist_enable
);

  localparam int unsigned COUNT_BITS = $clog2(LINGER + 1);

  logic access;
  logic load;
  logic run;
  logic host_active;
  logic run_active;
  logic bist_active;

  logic [COUNT_BITS-1:0] host_count;
  logic [COUNT_BITS-1:0] run_count;
  logic [COUNT_BITS-1:0] bist_count;

  // Sort the activity by the units that it needs
  // A register access reaches the core one edge after request_seen, so the
  // enables, registered on that edge, open the gates in time for it. The FIFO
  // and the gated units change only while their gates are open.
  assign access = request_seen;
  assign load = !fifo_empty || loader_busy;
  assign run = !halted;

  assign host_active = access || load || run || readout_busy || bist_busy;
  assign run_active = access || load || run;
  assign bist_active = access || bist_busy;

  // Hold each gate open for LINGER edges after its last activity
  // Every unit settles within a few edges of its last input, such as the
  // one-cycle read strobe, the soft reset pulse and the interrupt line that
  // follows its sources, so the gates close only on settled registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_count <= COUNT_BITS'(LINGER);
      run_count <= COUNT_BITS'(LINGER);
      bist_count <= COUNT_BITS'(LINGER);
      host_enable <= 1'b1;
      run_enable <= 1'b1;
      bist_enable <= 1'b1;
    end else begin
      host_count <= host_active ? COUNT_BITS'(LINGER) : host_count - COUNT_BITS'(host_count != '0);
      run_count <= run_active ? COUNT_BITS'(LINGER) : {run_count[COUNT_BITS-1:1], !run_count[0]} - COUNT_BITS'(run_count != '0);
      bist_count <= bist_active ? COUNT_BITS'(LINGER) : bist_count - COUNT_BITS'(bist_count != '0);
      host_enable <= host_active || (host_count != '0);
      run_enable <= run_active || (run_count != '0);
      bist_enable <= bist_active || (bist_count != '0);
    end
  end

endmodule
