// Activity of one top-level bench run
`timescale 1ns / 1ps

module checks_power_tb;

  octans_tb bench ();

  real   from_ns = -1.0;
  real   to_ns = -1.0;
  string vcd_path = "";
  string window_kind = "";
  int    window_errors = 0;
  bit    in_window = 1'b0;

  // Dump the chip's nets over the window alone
  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
    void'($value$plusargs("vcd=%s", vcd_path));
    void'($value$plusargs("window=%s", window_kind));
    if (from_ns >= 0.0) begin
      if (to_ns <= from_ns || vcd_path == "" || !(window_kind inside {"run", "idle"})) begin
        $display("ACTIVITY FAIL bad window %0.1f to %0.1f ns, kind '%s', file '%s'", from_ns, to_ns, window_kind, vcd_path);
        $error("bad activity window");
        $finish;
      end
      #(from_ns);
      $dumpfile(vcd_path);
      $dumpvars(1, bench.dut);
      in_window = 1'b1;
      $display("ACTIVITY from %0.1f ns", $realtime);
      if (window_kind == "run" && bench.run_start_time == 0.0) window_fault("no run has started");
      #(to_ns - from_ns);
      in_window = 1'b0;
      $dumpoff;
      $display("ACTIVITY to %0.1f ns", $realtime);
      if (window_kind == "run" && bench.done !== 1'b0) window_fault("done is not low at the end of the window");
    end
  end

  task automatic window_fault(input string message);
    window_errors++;
    $display("ACTIVITY FAIL %s at %0.1f ns", message, $realtime);
  endtask

  // An idle window has no SPI frame and no load word
  always @(negedge bench.spi_cs_n) if (in_window && window_kind == "idle") window_fault("SPI frame in an idle window");
  always @(posedge bench.load_valid) if (in_window && window_kind == "idle") window_fault("load word in an idle window");

  // Keep the window of the first job of the run
  // The workload run goes on to a half-load job after a chip reset, which
  // sets the bench's run times again.
  real first_start_ns = 0.0;
  real first_end_ns = 0.0;

  always @(bench.run_start_time) begin
    if (first_start_ns == 0.0 && bench.run_start_time > 0.0) first_start_ns = bench.run_start_time;
  end

  always @(bench.run_done_time) begin
    if (first_end_ns == 0.0 && bench.run_done_time > first_start_ns && first_start_ns > 0.0) first_end_ns = bench.run_done_time;
  end

  // Give the run window of the bench, which prints it only for some runs
  final begin
    if (first_start_ns > 0.0) $display("MARK run_start_ns %0.1f", first_start_ns);
    if (first_end_ns > 0.0) $display("MARK run_end_ns %0.1f", first_end_ns);
    if (window_errors > 0) $display("ACTIVITY FAIL %0d faults in the window", window_errors);
  end

endmodule
