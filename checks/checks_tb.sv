// Octans own checks bench
`timescale 1ns / 1ps

module checks_tb;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_COMMAND = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_CONFIG = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h06;
  localparam logic [6:0] REG_SCHEDULE = 7'h10;
  localparam logic [6:0] REG_STATE_POINTER = 7'h20;
  localparam logic [6:0] REG_STATE_DATA = 7'h21;
  localparam logic [6:0] REG_BIST_RESULT = 7'h30;
  localparam logic [31:0] CHIP_ID = 32'h4F43_0001;
  localparam logic [31:0] CMD_START = 32'h01;
  localparam logic [31:0] CMD_SOFT_RESET = 32'h04;
  localparam logic [31:0] CMD_BIST_START = 32'h10;
  localparam int BIST_BUSY = 16;
  localparam int BIST_FINISHED = 17;
  localparam int BIST_PASSED = 18;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_BIST_BUSY = 4;
  localparam real LOAD_PERIOD = 20.0;
  localparam real SPI_HALF = 20.0;
  localparam int SCAN_CHAINS = 4;
  localparam real BIST_CLOCK_START = 100.0;
  localparam real INPUT_START_NS = 10.0;

  logic       core_clk;
  logic       rst_n;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        done;
  wire        irq;
  logic       load_clk;
  logic [7:0] load_data;
  logic       load_valid;
  logic       load_last;
  wire        load_ready;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  octans dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .done       (done),
    .irq        (irq),
    .load_clk   (load_clk),
    .load_data  (load_data),
    .load_valid (load_valid),
    .load_last  (load_last),
    .load_ready (load_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  string check_name = "";
  int    errors = 0;
  real   core_period = 8.695;
  real   watchdog_ns = 2.0e6;

  task automatic say(input string message);
    $display("%10.3f us  %s: %s", $realtime / 1000.0, check_name, message);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) say({"FAIL ", message});
  endtask

  task automatic finish_check();
    if (errors == 0) begin
      say("CHECK PASS");
    end else begin
      say($sformatf("CHECK FAIL, %0d errors", errors));
      $error("%s failed", check_name);
    end
    $finish;
  endtask

  // Clocks
  // Start core_clk late in the BIST and capture checks, which both reset the
  // chip at time zero. At the slow corner that reset is still settling through
  // the lane datapaths at the first clock edge, and the kit models flag setup
  // and hold on flops and SRAMs that the reset holds anyway.
  // core_clk takes its first value only once the inputs driven at time zero
  // have settled: with both at time zero, scan_en reached the load port's
  // falling-edge capture flops 3.6 ns later, just ahead of the edge that the
  // first value gives their inverted test clock at the slow corner.
  initial begin
    #(INPUT_START_NS) core_clk = 1'b0;
    void'($value$plusargs("core_period_ns=%f", core_period));
    if ($test$plusargs("check=bist") || $test$plusargs("check=capture")) #(BIST_CLOCK_START);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial #(INPUT_START_NS) spi_sclk = 1'b0;

  // The scan tests hold load_clk low
  // load_clk also takes its first value only once the inputs have settled:
  // with both at time zero, the load inputs reached the falling-edge capture
  // flops up to 0.2 ns ahead of the edge that the first value gives their
  // inverted clock, at the typical and fast corners of release 2.1.
  initial begin
    #(INPUT_START_NS) load_clk = 1'b0;
    if (!$test$plusargs("check=scan") && !$test$plusargs("check=capture") && !$test$plusargs("check=eco_register")) begin
      #3.3;
      forever #(LOAD_PERIOD / 2.0) load_clk = ~load_clk;
    end
  end

  // SPI master, mode 0
  realtime write_done = 0.0;

  task automatic spi_frame(input logic [7:0] command, input logic [31:0] data, input int clocks,
                           output logic [31:0] read_data);
    logic [39:0] bits;
    bits = {command, data};
    read_data = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[39];
    #(SPI_HALF);
    for (int edge_number = 1; edge_number <= clocks; edge_number++) begin
      spi_sclk = 1'b1;
      if (edge_number == 40) write_done = $realtime;
      if (edge_number >= 17 && edge_number <= 48) read_data = {read_data[30:0], spi_miso};
      #(SPI_HALF);
      spi_sclk = 1'b0;
      if (edge_number < clocks) begin
        #(SPI_HALF / 2.0);
        spi_mosi = (edge_number < 40) ? bits[39 - edge_number] : 1'b0;
        #(SPI_HALF / 2.0);
      end
    end
    #5.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100.0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame({1'b1, address}, data, 40, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b0, address}, 32'h0, 48, data);
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #200.0;
  endtask

  // ------------------------------------------------------------------
  // Control outputs known after reset

  bit judge_outputs = 1'b0;

  task automatic look_at_outputs(input string where);
    if (judge_outputs && $isunknown({done, irq, load_ready, spi_miso, scan_out}))
      fail($sformatf("%s: done %b, irq %b, load_ready %b, spi_miso %b, scan_out %b",
                     where, done, irq, load_ready, spi_miso, scan_out));
  endtask

  always @(negedge core_clk) look_at_outputs("core clock");
  always @(negedge load_clk) look_at_outputs("load clock");
  always @(posedge spi_sclk) look_at_outputs("SPI clock");

  // Send one load word, the low byte for the rising edge and the high byte for the falling edge
  task automatic load_word(input logic [15:0] word, input bit last);
    @(negedge load_clk);
    #2.0;
    load_data = word[7:0];
    load_valid = 1'b1;
    load_last = 1'b0;
    @(posedge load_clk);
    #2.0;
    load_data = word[15:8];
    load_last = last;
    @(negedge load_clk);
    #2.0;
    load_valid = 1'b0;
    load_last = 1'b0;
  endtask

  task automatic check_unknowns();
    logic [31:0] value;

    // Assert the chip reset on an unknown state
    rst_n = 1'bx;
    #1.0;
    rst_n = 1'b0;
    #(3 * LOAD_PERIOD);
    judge_outputs = 1'b1;
    say("judging outputs from here, with rst_n low");
    #(200.0 - 3 * LOAD_PERIOD);
    rst_n = 1'b1;
    say("reset released");
    #1000.0;

    // Register reads move spi_miso
    spi_read(REG_ID, value);
    if (value !== CHIP_ID) fail($sformatf("ID reads 0x%08x", value));
    spi_read(REG_STATUS, value);
    say($sformatf("STATUS 0x%08x", value));
    spi_write(REG_IRQ_ENABLE, 32'h3);
    spi_read(REG_BIST_RESULT, value);
    say($sformatf("BIST_RESULT 0x%08x", value));

    // A state packet through the load port moves load_ready and the FIFO
    load_word(16'h3000, 1'b0);
    load_word(16'hA5A5, 1'b0);
    load_word(16'h5A5A, 1'b1);
    #2000.0;
    spi_write(REG_STATE_POINTER, 32'h0);
    spi_read(REG_STATE_DATA, value);
    say($sformatf("STATE_DATA 0x%08x after a state packet of 0xA5A5 and 0x5A5A", value));

    // Soft reset, then idle
    spi_write(REG_COMMAND, CMD_SOFT_RESET);
    #2000.0;
    spi_read(REG_STATUS, value);
    say($sformatf("STATUS 0x%08x after a soft reset", value));
    #2000.0;
    finish_check();
  endtask

  // ------------------------------------------------------------------
  // Root-level clock gates close after each kind of activity

  localparam int LOAD_CLOSE_EDGES = 8;
  localparam int LOAD_IDLE_EDGES = 200;
  localparam int LOAD_GAPS = 10;
  localparam int STREAM_WORDS_MAX = 400;
  localparam logic [15:0] STATE_HEADER = 16'h3000;

  int always_on_edges = 0;
  int host_edges = 0;
  int run_edges = 0;
  int bist_unit_edges = 0;
  int load_word_edges = 0;
  int load_edges_needed = 0;
  int load_edges_missed = 0;
  int arrivals_at_closed_gate = 0;
  int arrivals_at_run_out = 0;
  int ready_rises = 0;
  realtime load_word_edge_at = -1.0;

  always @(posedge load_ready) ready_rises++;

  // Count the edges of the gated clocks in the RTL
  // These names exist only in the RTL, so the counters are built only for the
  // gate check, whose file list defines CHECK_GATES.
`ifdef CHECK_GATES
  always @(posedge dut.u_core.always_on_clk) always_on_edges++;
  always @(posedge dut.u_core.host_clk) host_edges++;
  always @(posedge dut.u_core.run_clk) run_edges++;
  always @(posedge dut.u_core.bist_unit_clk) bist_unit_edges++;

  always @(posedge dut.u_core.load_word_clk) begin
    load_word_edges++;
    load_word_edge_at = $realtime;
  end

  // Judge every free-running load edge at which the gated side has work
  // The values are taken as the edge arrives, before its registers change. A
  // low byte that is joined with its high byte needs the edge (the word
  // assembly), and so does a joined word (the FIFO write). The arrivals are
  // counted so that the check can show it ran the linger out on the edge that
  // takes a low byte, and sent words to a closed gate.
  always @(posedge dut.u_core.load_domain_clk) begin
    automatic realtime edge_at = $realtime;
    automatic logic joining = dut.u_core.u_load_capture.rise_valid && dut.u_core.u_load_capture.fall_valid;
    automatic logic writing = dut.u_core.u_load_capture.word_valid;
    automatic logic arriving = dut.u_core.u_load_capture.load_valid && !dut.u_core.u_load_capture.port_closed
                               && dut.u_core.load_rst_n && !dut.u_core.u_load_capture.word_active;
    if (arriving === 1'b1 && dut.u_core.u_load_capture.word_count == 0) arrivals_at_closed_gate++;
    if (arriving === 1'b1 && dut.u_core.u_load_capture.word_count == 1) arrivals_at_run_out++;
    if (joining === 1'b1 || writing === 1'b1) begin
      load_edges_needed++;
      #1.0;
      if (load_word_edge_at != edge_at) begin
        load_edges_missed++;
        fail($sformatf("the load gate held back the edge at %0.1f ns that the %s needs", edge_at,
                       writing ? "FIFO write" : "word assembly"));
      end
    end
  end
`endif

  // Wait for the linger to run out, then see no edge on any gated clock
  task automatic expect_closed(input string after, input int wait_cycles, input int cycles);
    repeat (wait_cycles) @(posedge core_clk);
    always_on_edges = 0;
    host_edges = 0;
    run_edges = 0;
    bist_unit_edges = 0;
    load_word_edges = 0;
    repeat (cycles) @(posedge core_clk);
    #1.0;
    say($sformatf("%s: %0d cycles, edges always-on %0d, host %0d, run %0d, BIST controller %0d, load %0d",
                  after, cycles, always_on_edges, host_edges, run_edges, bist_unit_edges, load_word_edges));
    if (always_on_edges < cycles - 1) fail($sformatf("%s: the always-on clock ran %0d of %0d edges", after, always_on_edges, cycles));
    if (host_edges != 0) fail($sformatf("%s: the host gate passed %0d edges at idle", after, host_edges));
    if (run_edges != 0) fail($sformatf("%s: the run gate passed %0d edges at idle", after, run_edges));
    if (bist_unit_edges != 0) fail($sformatf("%s: the BIST controller gate passed %0d edges at idle", after, bist_unit_edges));
    if (load_word_edges != 0) fail($sformatf("%s: the load gate passed %0d edges at idle", after, load_word_edges));
  endtask

  // Require that a gate passed some edges while its unit worked
  task automatic expect_opened(input string during, input int host, input int run, input int bist, input int load);
    if (host_edges == 0 && host) fail($sformatf("%s: the host gate never opened", during));
    if (run_edges == 0 && run) fail($sformatf("%s: the run gate never opened", during));
    if (bist_unit_edges == 0 && bist) fail($sformatf("%s: the BIST controller gate never opened", during));
    if (load_word_edges == 0 && load) fail($sformatf("%s: the load gate never opened", during));
  endtask

  // Give the load gate a few load_clk edges to close, then see none at idle
  // Call it after a falling edge, since the windows end on falling edges, so
  // that no gated edge falls on a boundary.
  task automatic expect_load_closed(input string after);
    int closing_edges;
    load_word_edges = 0;
    repeat (LOAD_CLOSE_EDGES) @(negedge load_clk);
    closing_edges = load_word_edges;
    load_word_edges = 0;
    repeat (LOAD_IDLE_EDGES) @(negedge load_clk);
    say($sformatf("%s: load gate edges %0d in the first %0d load cycles, %0d in the next %0d",
                  after, closing_edges, LOAD_CLOSE_EDGES, load_word_edges, LOAD_IDLE_EDGES));
    if (load_word_edges != 0)
      fail($sformatf("%s: the load gate passed %0d edges at idle, from %0d load cycles on", after, load_word_edges,
                     LOAD_CLOSE_EDGES));
  endtask

  // Send one load word, after some idle load cycles
  // Call it on the first word of a packet after a falling edge; it returns
  // just after the word's falling edge, so that a word sent with no idle
  // cycle follows back to back.
  task automatic stream_word(input logic [15:0] word, input bit last, input int idle_cycles);
    repeat (idle_cycles) begin
      load_valid = 1'b0;
      load_last = 1'b0;
      @(negedge load_clk);
      #2.0;
    end
    load_data = word[7:0];
    load_valid = 1'b1;
    load_last = 1'b0;
    @(posedge load_clk);
    #2.0;
    load_data = word[15:8];
    load_last = last;
    @(negedge load_clk);
    #2.0;
  endtask

  task automatic end_stream();
    load_valid = 1'b0;
    load_last = 1'b0;
  endtask

  // Wait for load_ready to rise after a soft reset, on a falling load edge
  task automatic wait_ready_rise(input string after, input int rises_before);
    int cycles = 0;
    while (ready_rises == rises_before && cycles < 200) begin
      @(negedge load_clk);
      cycles++;
    end
    if (ready_rises == rises_before) fail($sformatf("%s: load_ready did not rise within 200 load cycles", after));
  endtask

  // Send SOFT_RESET into a stream of back-to-back words
  // The controller stops two words after it sees load_ready low, so words
  // are in the capture stages when the port closes and are flushed during
  // the stop sequence.
  task automatic stream_into_soft_reset(output int words_sent, output bit ready_seen_low);
    int sent = 0;
    int after_low = 0;
    bit seen_low = 1'b0;

    fork
      begin
        @(negedge load_clk);
        #2.0;
        stream_word(STATE_HEADER, 1'b0, 0);
        while (after_low < 2 && sent < STREAM_WORDS_MAX) begin
          if (seen_low) after_low++;
          stream_word(16'h7000 + 16'(sent), 1'b0, 0);
          sent++;
          if (load_ready === 1'b0) seen_low = 1'b1;
        end
        end_stream();
      end
      begin
        repeat (10) @(posedge load_clk);
        spi_write(REG_COMMAND, CMD_SOFT_RESET);
      end
    join
    words_sent = sent;
    ready_seen_low = seen_low;
  endtask

  task automatic check_gates();
    logic [31:0] value;
    logic [31:0] expected;
    logic [15:0] low_word;
    logic [15:0] high_word;
    int rises_before;
    int words_sent;
    bit ready_seen_low;

`ifndef CHECK_GATES
    fail("the gate check needs the RTL and CHECK_GATES defined");
`endif
    chip_reset();
    expect_closed("after reset", 50, 200);

    // A register access opens the host, run and BIST controller gates
    host_edges = 0;
    run_edges = 0;
    bist_unit_edges = 0;
    spi_write(REG_IRQ_ENABLE, 32'h3);
    repeat (20) @(posedge core_clk);
    expect_opened("a register write", 1, 1, 1, 0);
    expect_closed("after a register write", 50, 200);
    spi_read(REG_ID, value);
    if (value !== CHIP_ID) fail($sformatf("ID reads 0x%08x", value));
    expect_closed("after a register read", 50, 200);

    // A state packet through the load port opens the host, run and load gates
    host_edges = 0;
    run_edges = 0;
    load_word_edges = 0;
    load_word(STATE_HEADER, 1'b0);
    load_word(16'hA5A5, 1'b0);
    load_word(16'h5A5A, 1'b1);
    repeat (40) @(posedge core_clk);
    expect_opened("a state packet", 1, 1, 0, 1);
    expect_closed("after a state packet", 50, 200);
    spi_write(REG_STATE_POINTER, 32'h0);
    spi_read(REG_STATE_DATA, value);
    say($sformatf("STATE_DATA 0x%08x after a state packet of 0xA5A5 and 0x5A5A", value));
    if (value !== 32'h5A5A_A5A5) fail($sformatf("STATE_DATA 0x%08x, expected 0x5a5aa5a5", value));

    // Send state packets with 0 to 9 idle load cycles before each word
    // The gate is closed when each header arrives, and one of the gaps makes
    // the linger run out on the edge that takes a word's low byte.
    for (int gap = 0; gap < LOAD_GAPS; gap++) begin
      low_word = 16'h6100 + 16'(gap);
      high_word = 16'h9E00 + 16'(gap);
      @(negedge load_clk);
      #2.0;
      stream_word(STATE_HEADER | 16'(2 * gap), 1'b0, 0);
      stream_word(low_word, 1'b0, gap);
      stream_word(high_word, 1'b1, gap);
      end_stream();
      expect_load_closed($sformatf("after the last word, %0d idle cycles between words", gap));
    end
    spi_write(REG_STATE_POINTER, 32'h0);
    for (int gap = 0; gap < LOAD_GAPS; gap++) begin
      expected = {16'h9E00 + 16'(gap), 16'h6100 + 16'(gap)};
      spi_read(REG_STATE_DATA, value);
      if (value !== expected) fail($sformatf("STATE_DATA %0d is 0x%08x, expected 0x%08x", gap, value, expected));
    end
    say($sformatf("words sent to a closed load gate %0d, on the edge that ran out its linger %0d",
                  arrivals_at_closed_gate, arrivals_at_run_out));
    if (arrivals_at_closed_gate == 0) fail("no word was sent to a closed load gate");
    if (arrivals_at_run_out == 0) fail("no word was sent on the edge that ran out the load gate's linger");
    expect_closed("after the state packets", 50, 200);

    // BIST opens the BIST controller gate until it ends
    bist_unit_edges = 0;
    spi_write(REG_COMMAND, CMD_BIST_START);
    do begin
      #(1000 * core_period);
      spi_read(REG_BIST_RESULT, value);
    end while (value[BIST_BUSY] === 1'b1);
    expect_opened("BIST", 1, 0, 1, 0);
    if (value[BIST_FINISHED] !== 1'b1) fail($sformatf("BIST_RESULT 0x%08x after BIST", value));
    expect_closed("after BIST", 50, 200);

    // A soft reset opens every gate and leaves them closed once it is over
    rises_before = ready_rises;
    load_word_edges = 0;
    spi_write(REG_COMMAND, CMD_SOFT_RESET);
    wait_ready_rise("a soft reset", rises_before);
    say($sformatf("a soft reset: load gate edges %0d until load_ready rose", load_word_edges));
    expect_load_closed("after a soft reset");
    expect_closed("after a soft reset", 50, 200);

    // Stream words into a soft reset
    rises_before = ready_rises;
    stream_into_soft_reset(words_sent, ready_seen_low);
    if (!ready_seen_low) fail("load_ready never fell during the soft reset of the load stream");
    load_word_edges = 0;
    wait_ready_rise("a soft reset during a load stream", rises_before);
    say($sformatf("a soft reset during a load stream: %0d words sent, load gate edges %0d from the end of the stream until load_ready rose",
                  words_sent + 1, load_word_edges));
    expect_load_closed("after the stop sequence of a soft reset during a load stream");
    expect_closed("after a soft reset during a load stream", 50, 200);

    say($sformatf("load edges that the gated side needed %0d, held back %0d", load_edges_needed, load_edges_missed));
    if (load_edges_needed == 0) fail("no load edge was judged");
    finish_check();
  endtask

  // ------------------------------------------------------------------
  // Order of the core and load resets in a soft reset

  localparam int CORE_HOLD_CYCLES = 16;
  localparam logic [31:0] RUN_CONFIG = 32'h0001_0010;
  localparam logic [31:0] RUN_SCHEDULE = 32'h2014_FFFF;
  localparam real TIME_ROUNDING = 0.0005;

  bit      order_watch = 1'b0;
  int      core_falls;
  int      core_rises;
  int      load_falls;
  int      load_rises;
  int      core_reset_cycles;
  realtime core_fell_at;
  realtime core_rose_at;
  realtime core_seen_at;
  realtime load_fell_at;
  realtime load_rose_at;
  realtime ready_rose_at;
  logic    core_at_load_fall;
  logic    core_at_load_rise;
  logic    ready_at_core_fall;
  logic    resets_at_ready_rise;

  // Record the edges of the two domain resets
  // These names exist only in the RTL, so the monitors are built only for the
  // reset order check, whose file list defines CHECK_RESET_ORDER.
`ifdef CHECK_RESET_ORDER
  always @(negedge dut.u_core.core_rst_n) if (order_watch) begin
    core_falls++;
    core_fell_at = $realtime;
    ready_at_core_fall = load_ready;
  end

  always @(posedge dut.u_core.core_rst_n) if (order_watch) begin
    core_rises++;
    core_rose_at = $realtime;
  end

  always @(negedge dut.u_core.load_rst_n) if (order_watch) begin
    load_falls++;
    load_fell_at = $realtime;
    core_at_load_fall = dut.u_core.core_rst_n;
  end

  always @(posedge dut.u_core.load_rst_n) if (order_watch) begin
    load_rises++;
    load_rose_at = $realtime;
    core_at_load_rise = dut.u_core.core_rst_n;
  end

  // Count the sequencer's clock edges in core reset, and find the first edge after it
  always @(posedge dut.u_core.always_on_clk) if (order_watch) begin
    if (dut.u_core.core_rst_n === 1'b0) core_reset_cycles++;
    if (core_rises > 0 && core_seen_at < 0.0 && dut.u_core.core_rst_n === 1'b1) core_seen_at = $realtime;
  end

  always @(posedge load_ready) if (order_watch && ready_rose_at < 0.0) begin
    ready_rose_at = $realtime;
    resets_at_ready_rise = dut.u_core.core_rst_n && dut.u_core.load_rst_n;
  end
`endif

  task automatic watch_order();
    core_falls = 0;
    core_rises = 0;
    load_falls = 0;
    load_rises = 0;
    core_reset_cycles = 0;
    core_fell_at = -1.0;
    core_rose_at = -1.0;
    core_seen_at = -1.0;
    load_fell_at = -1.0;
    load_rose_at = -1.0;
    ready_rose_at = -1.0;
    core_at_load_fall = 1'bx;
    core_at_load_rise = 1'bx;
    ready_at_core_fall = 1'bx;
    resets_at_ready_rise = 1'bx;
    order_watch = 1'b1;
  endtask

  // Judge the edges recorded since watch_order
  // The sequencer clears load_hold at the first core edge that sees core_rst_n
  // high, and the two stages of the load reset synchronizer take it at the
  // next two load_clk edges after that. The load reset must therefore rise
  // more than one and at most two load cycles after that core edge. That is
  // 28.7 to 48.7 ns after the core reset at these clocks, inside the
  // specification's three load_clk cycles. A sequencer that clears load_hold
  // before it sees the core out of reset still releases the load domain after
  // the core domain at this clock ratio, and only the early bound shows it.
  task automatic judge_order(input string what);
    real gap;
    real earliest;
    real latest;

    order_watch = 1'b0;
    if (core_falls != 1 || core_rises != 1 || load_falls != 1 || load_rises != 1) begin
      fail($sformatf("%s: the core reset fell %0d and rose %0d times, the load reset fell %0d and rose %0d times, expected once each",
                     what, core_falls, core_rises, load_falls, load_rises));
      return;
    end
    gap = load_rose_at - core_rose_at;
    earliest = core_seen_at - core_rose_at + LOAD_PERIOD;
    latest = core_seen_at - core_rose_at + 2 * LOAD_PERIOD;
    say($sformatf("%s: core reset %0.3f to %0.3f ns (%0d cycles), load reset %0.3f to %0.3f ns, released %0.3f ns after the core (more than %0.3f, at most %0.3f), load_ready %0.3f ns after that",
                  what, core_fell_at, core_rose_at, core_reset_cycles, load_fell_at, load_rose_at, gap, earliest, latest,
                  ready_rose_at - load_rose_at));

    if (core_reset_cycles < CORE_HOLD_CYCLES)
      fail($sformatf("%s: the core domain was in reset for %0d core cycles, fewer than %0d", what, core_reset_cycles,
                     CORE_HOLD_CYCLES));
    if (ready_at_core_fall !== 1'b0)
      fail($sformatf("%s: load_ready was %b when the core reset asserted at %0.3f ns", what, ready_at_core_fall, core_fell_at));
    if (core_at_load_fall !== 1'b0)
      fail($sformatf("%s: the load reset asserted at %0.3f ns, outside the core reset from %0.3f to %0.3f ns", what,
                     load_fell_at, core_fell_at, core_rose_at));

    if (core_at_load_rise !== 1'b1)
      fail($sformatf("%s: the load reset was released at %0.3f ns, before the core reset at %0.3f ns", what, load_rose_at,
                     core_rose_at));
    else if (gap <= earliest + TIME_ROUNDING)
      fail($sformatf("%s: the load reset was released early, at %0.3f ns, %0.3f ns after the core reset at %0.3f ns",
                     what, load_rose_at, gap, core_rose_at));
    else if (gap > latest + TIME_ROUNDING)
      fail($sformatf("%s: the load reset was released late, at %0.3f ns, %0.3f ns after the core reset at %0.3f ns",
                     what, load_rose_at, gap, core_rose_at));

    if (ready_rose_at < 0.0)
      fail($sformatf("%s: load_ready did not rise after the resets", what));
    else if (resets_at_ready_rise !== 1'b1 || ready_rose_at <= load_rose_at)
      fail($sformatf("%s: load_ready rose at %0.3f ns, before the resets were released (core %0.3f ns, load %0.3f ns)",
                     what, ready_rose_at, core_rose_at, load_rose_at));
  endtask

  // Send SOFT_RESET alone and judge it
  // The next frame waits 1 us from the end of this one, because an access
  // that meets the reset is dropped and a read of it returns 0.
  task automatic soft_reset_in_order(input string what);
    int rises_before;

    rises_before = ready_rises;
    watch_order();
    spi_write(REG_COMMAND, CMD_SOFT_RESET);
    fork
      #1000.0;
      wait_ready_rise(what, rises_before);
    join
    judge_order(what);
  endtask

  task automatic check_reset_order();
    logic [31:0] value;
    int rises_before;
    int words_sent;
    int polls;
    bit ready_seen_low;

`ifndef CHECK_RESET_ORDER
    fail("the reset order check needs the RTL and CHECK_RESET_ORDER defined");
`endif
    chip_reset();

    // Reset at idle
    soft_reset_in_order("soft reset at idle");

    // Reset into a load stream
    rises_before = ready_rises;
    watch_order();
    stream_into_soft_reset(words_sent, ready_seen_low);
    say($sformatf("%0d words streamed into the soft reset", words_sent + 1));
    if (!ready_seen_low) fail("load_ready never fell during the soft reset of the load stream");
    fork
      #1000.0;
      wait_ready_rise("soft reset during a load stream", rises_before);
    join
    judge_order("soft reset during a load stream");

    // Clear the SRAMs with a whole BIST, so that the run reads known memberships
    spi_write(REG_COMMAND, CMD_BIST_START);
    polls = 0;
    do begin
      #(1000 * core_period);
      spi_read(REG_BIST_RESULT, value);
      polls++;
    end while (value[BIST_BUSY] === 1'b1 && polls < 25);
    say($sformatf("BIST_RESULT 0x%08x after %0d polls", value, polls));
    if (value !== (32'd1 << BIST_FINISHED | 32'd1 << BIST_PASSED))
      fail($sformatf("BIST_RESULT 0x%08x, expected finished and passed (0x00060000)", value));

    // Reset during a run of 16 variables and 256 sweeps
    spi_write(REG_CONFIG, RUN_CONFIG);
    spi_write(REG_SCHEDULE, RUN_SCHEDULE);
    spi_write(REG_COMMAND, CMD_START);
    spi_read(REG_STATUS, value);
    say($sformatf("STATUS 0x%08x after START", value));
    if (value[STATUS_RUNNING] !== 1'b1) fail($sformatf("STATUS 0x%08x after START, not running", value));
    soft_reset_in_order("soft reset during a run");
    spi_read(REG_STATUS, value);
    if (value[STATUS_RUNNING] !== 1'b0) fail($sformatf("STATUS 0x%08x after the soft reset of the run", value));

    // Reset during BIST
    spi_write(REG_COMMAND, CMD_BIST_START);
    spi_read(REG_BIST_RESULT, value);
    say($sformatf("BIST_RESULT 0x%08x after BIST_START", value));
    if (value[BIST_BUSY] !== 1'b1) fail($sformatf("BIST_RESULT 0x%08x, not busy after BIST_START", value));
    soft_reset_in_order("soft reset during BIST");
    spi_read(REG_STATUS, value);
    if (value[STATUS_BIST_BUSY] !== 1'b0) fail($sformatf("STATUS 0x%08x after the soft reset of BIST", value));
    finish_check();
  endtask

  // ------------------------------------------------------------------
  // Memory BIST read over SPI

  task automatic check_bist();
    logic [31:0] value;
    logic [31:0] status;
    realtime start;
    realtime irq_at = -1.0;
    int polls;

    chip_reset();
    spi_write(REG_IRQ_ENABLE, 32'h2);
    spi_write(REG_COMMAND, CMD_BIST_START);
    start = write_done;
    say("BIST_START sent");
    fork
      begin
        @(posedge irq);
        irq_at = $realtime;
      end
    join_none
    spi_read(REG_BIST_RESULT, value);
    if (!value[BIST_BUSY]) fail($sformatf("BIST_RESULT 0x%08x, not busy after BIST_START", value));

    // Poll until BIST is no longer busy
    polls = 0;
    do begin
      #(1000 * core_period);
      spi_read(REG_BIST_RESULT, value);
      polls++;
      say($sformatf("BIST_RESULT 0x%08x", value));
    end while (value[BIST_BUSY] === 1'b1 && polls < 25);
    say($sformatf("BIST ended within %0.0f core cycles", ($realtime - start) / core_period));
    if (irq_at < 0.0) begin
      fail("irq never rose for BIST finished");
    end else begin
      say($sformatf("irq rose %0.0f core cycles after the BIST_START write, up to three load_clk cycles late",
                    (irq_at - start) / core_period));
      $display("FIGURE bist_cycles_to_irq %0.0f", (irq_at - start) / core_period);
    end
    $display("FIGURE bist_result 0x%08x", value);

    // Fail flags are bits 0 to 2 for M0 to M2 and 3 + b for bank b
    for (int ram = 0; ram < 11; ram++) begin
      if (value[ram] !== 1'b0)
        fail($sformatf("BIST fail flag of %s", ram < 3 ? $sformatf("M%0d", ram) : $sformatf("bank %0d", ram - 3)));
    end
    if (value !== (32'd1 << BIST_FINISHED | 32'd1 << BIST_PASSED))
      fail($sformatf("BIST_RESULT 0x%08x, expected finished and passed (0x00060000)", value));
    spi_read(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b0) fail($sformatf("STATUS 0x%08x still shows BIST_BUSY", status));
    finish_check();
  endtask

  // ------------------------------------------------------------------
  // Scan shift and capture through every chain

  int  scan_length[SCAN_CHAINS];
  int  scan_invert[SCAN_CHAINS];
  int  scan_flops[SCAN_CHAINS];
  int  scan_head_falling[SCAN_CHAINS];
  bit  scan_holding = 1'b0;
  bit  scan_timing = 1'b0;
  real last_rise = 0.0;
  real last_fall = 0.0;

  always @(posedge core_clk) last_rise = $realtime;
  always @(negedge core_clk) last_fall = $realtime;

  // Inputs that the scan protocol holds
  wire [15:0] scan_held = {test_mode, rst_n, spi_sclk, load_clk, spi_cs_n, spi_mosi, load_data, load_valid,
                           load_last};
  localparam logic [15:0] SCAN_HELD_VALUES = {1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 8'h00, 1'b0, 1'b0};

  always @(scan_held)
    if (scan_holding)
      fail($sformatf("held inputs changed to %b (test_mode, rst_n, spi_sclk, load_clk, spi_cs_n, spi_mosi, load_data, load_valid, load_last)",
                     scan_held));

  // The bench's own drive must keep to the protocol windows
  always @(scan_en)
    if (scan_timing && (core_clk !== 1'b0 || $realtime - last_fall > 10.0 + 0.001))
      fail($sformatf("scan_en changed %0.3f ns after the falling edge", $realtime - last_fall));

  always @(scan_in)
    if (scan_timing && (core_clk !== 1'b1 || $realtime - last_rise > 10.0 + 0.001))
      fail($sformatf("scan_in changed %0.3f ns after the rising edge", $realtime - last_rise));

  // Chain lengths from the plusargs that checks/scan_chains.py writes
  task automatic read_chains();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), scan_length[chain])) begin
        fail($sformatf("no +scan_length_%0d", chain));
        finish_check();
      end
      if (!$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), scan_invert[chain])) scan_invert[chain] = 0;
      if (!$value$plusargs($sformatf("scan_flops_%0d=%%d", chain), scan_flops[chain])) scan_flops[chain] = -1;
      if (!$value$plusargs($sformatf("scan_head_falling_%0d=%%d", chain), scan_head_falling[chain]))
        scan_head_falling[chain] = 0;
      say($sformatf("chain %0d: %0d flops in the chain report, %0d shift clocks expected",
                    chain, scan_flops[chain], scan_length[chain]));
    end
  endtask

  // Hold the protocol's inputs, then raise scan_en after a falling edge
  task automatic start_scan_test(input real enable_after_fall);
    test_mode = 1'b1;
    rst_n = 1'b1;
    spi_sclk = 1'b0;
    load_clk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    load_data = 8'h00;
    load_valid = 1'b0;
    load_last = 1'b0;
    scan_in = 4'b0000;
    @(negedge core_clk);
    #(enable_after_fall);
    scan_en = 1'b1;
    #0.001;
    if (scan_held !== SCAN_HELD_VALUES) fail($sformatf("held inputs are %b", scan_held));
    scan_holding = 1'b1;
    scan_timing = 1'b1;
  endtask

  task automatic check_scan();
    int longest;
    int flush;
    int capture;
    int cycles;
    int cycle;
    bit pattern[SCAN_CHAINS][$];
    logic seen[SCAN_CHAINS][];
    real drive_at[3] = '{1.0, 5.0, 9.0};

    read_chains();
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if (scan_length[chain] > longest) longest = scan_length[chain];

    // Build the stream of each chain: before the capture zeros, a walking one, zeros and 0011,
    // after it 0011, zeros, a walking one and zeros. The stream after the capture starts
    // with a one, so that a chain that misses the first shift after the capture shows it.
    flush = longest + 8;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      repeat (flush) pattern[chain].push_back(1'b0);
      pattern[chain].push_back(1'b1);
      repeat (flush) pattern[chain].push_back(1'b0);
      for (int bit_number = 0; bit_number < flush; bit_number++) pattern[chain].push_back(bit_number % 4 >= 2);
      capture = pattern[chain].size();
      pattern[chain].push_back(1'b0);
      for (int bit_number = 0; bit_number < flush; bit_number++)
        pattern[chain].push_back(bit_number % 4 < 2);
      repeat (flush) pattern[chain].push_back(1'b0);
      pattern[chain].push_back(1'b1);
      repeat (flush) pattern[chain].push_back(1'b0);
    end
    cycles = pattern[0].size();
    say($sformatf("%0d clocks: walking one and 0011 of %0d bits each, capture at clock %0d, then the same again",
                  cycles, flush, capture));

    start_scan_test(10.0);

    // Drive scan_in after each rising edge and sample scan_out 2 ns before the next
    for (int chain = 0; chain < SCAN_CHAINS; chain++) seen[chain] = new[cycles];
    @(posedge core_clk);
    for (cycle = 0; cycle < cycles; cycle++) begin
      #(drive_at[cycle % 3]);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      if (cycle == capture || cycle == capture + 1) begin
        @(negedge core_clk);
        #10.0;
        scan_en = cycle != capture;
        if (cycle == capture) say("capture clock, scan_en 0");
        #(core_period / 2.0 - 12.0);
      end else begin
        #(core_period - 2.0 - drive_at[cycle % 3]);
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      @(posedge core_clk);
      if (cycle % 2000 == 1999) say($sformatf("%0d clocks", cycle + 1));
    end
    scan_holding = 1'b0;
    scan_timing = 1'b0;

    // Compare every bit out with the stream, except those that the capture loaded
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int length;
      int measured;
      int compared;
      int wrong;
      int wrong_after;
      int unknown_captured;

      length = scan_length[chain];
      measured = -1;
      for (int out = flush; out <= capture && measured < 0; out++)
        if (seen[chain][out] === !scan_invert[chain][0]) measured = out - flush;
      compared = 0;
      wrong = 0;
      wrong_after = 0;
      unknown_captured = 0;
      for (int out = length; out < cycles; out++) begin
        // A chain whose first flop takes scan_in on the falling edge loses the bit after the capture too
        if (out > capture && out <= capture + length + scan_head_falling[chain]) begin
          if ($isunknown(seen[chain][out])) unknown_captured++;
          continue;
        end
        compared++;
        if (seen[chain][out] !== (pattern[chain][out - length] ^ scan_invert[chain][0])) begin
          wrong++;
          if (out > capture) wrong_after++;
          if (wrong <= 3)
            fail($sformatf("chain %0d: clock %0d %s the capture, scan_out %b, expected %b", chain, out,
                           out > capture ? "after" : "before", seen[chain][out],
                           pattern[chain][out - length] ^ scan_invert[chain][0]));
        end
      end
      say($sformatf("chain %0d: walking one out after %0d clocks, %0d expected, %0d of %0d bits differ, %0d of them after the capture, %0d captured bits unknown",
                    chain, measured, length, wrong, compared, wrong_after, unknown_captured));
      $display("FIGURE scan_chain_%0d_clocks %0d", chain, measured);
      $display("FIGURE scan_chain_%0d_bits %0d", chain, compared);
      if (measured < 0) fail($sformatf("chain %0d: the walking one never reached scan_out", chain));
      else if (measured != length) fail($sformatf("chain %0d: length %0d, expected %0d", chain, measured, length));
      if (wrong != 0) fail($sformatf("chain %0d: %0d bits differ", chain, wrong));
    end
    finish_check();
  endtask

  // ------------------------------------------------------------------
  // Scan capture of a random pattern, unloaded to a file

  int unsigned capture_state;

  // Two-port SRAM read data that the scan load leaves undefined
  // The monitors of checks/sram_collision.sv, bound into the SRAM models of a netlist, count
  // themselves here, follow the load from sram_load_start, count its read and write collisions
  // and BIST select changes, and at sram_capture each adds the ports whose read data is undefined.
  int    sram_monitors = 0;
  int    sram_collisions = 0;
  int    sram_select_changes = 0;
  event  sram_load_start;
  event  sram_capture;
  string sram_undefined[$];

  // Draw one bit, xorshift32
  function automatic bit capture_bit();
    capture_state ^= capture_state << 13;
    capture_state ^= capture_state >> 17;
    capture_state ^= capture_state << 5;
    return capture_state[31];
  endfunction

  task automatic check_capture();
    int longest;
    int load_clocks;
    int unload_clocks;
    int cycles;
    int seed;
    int file;
    int polls;
    logic [31:0] value;
    real enable_at;
    string file_name;
    bit stream[SCAN_CHAINS][];
    logic seen[SCAN_CHAINS][];
    real drive_at[3] = '{1.0, 5.0, 9.0};

    read_chains();
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if (scan_length[chain] + scan_head_falling[chain] > longest)
        longest = scan_length[chain] + scan_head_falling[chain];
    if (!$value$plusargs("capture_file=%s", file_name)) begin
      fail("no +capture_file");
      finish_check();
    end
    if (!$value$plusargs("capture_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scan_en_after_fall_ns=%f", enable_at)) enable_at = 2.0;
    if (seed == 0 || enable_at < 0.0 || enable_at > 10.0) begin
      fail($sformatf("seed %0d or scan_en %0.3f ns after the falling edge is out of range", seed, enable_at));
      finish_check();
    end

    // Draw both patterns as one stream, the first to load and the second to shift in during the unload
    // Every flop holds a bit of the first pattern at the capture, and the last 8 bits out of each chain
    // are bits of the second.
    load_clocks = longest + 8;
    unload_clocks = longest + 8;
    cycles = load_clocks + unload_clocks;
    capture_state = seed;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      stream[chain] = new[cycles];
      seen[chain] = new[unload_clocks];
    end
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int chain = 0; chain < SCAN_CHAINS; chain++) stream[chain][cycle] = capture_bit();
    say($sformatf("seed %0d: %0d clocks to load, one capture clock, %0d clocks to unload, scan_en %0.1f ns after the falling edge",
                  seed, load_clocks, unload_clocks, enable_at));

    // Clear every SRAM with the memory BIST before the pattern
    // No reset clears the SRAMs, and the load writes only a few of their words, so
    // the registers that take SRAM read data would capture unknown bits. The test
    // program runs BIST before the patterns, and its last March element leaves
    // every word at zero.
    chip_reset();
    spi_write(REG_COMMAND, CMD_BIST_START);
    say("BIST_START sent to clear the SRAMs");
    polls = 0;
    do begin
      #(1000 * core_period);
      spi_read(REG_BIST_RESULT, value);
      polls++;
    end while (value[BIST_BUSY] === 1'b1 && polls < 25);
    say($sformatf("BIST_RESULT 0x%08x after %0d polls", value, polls));
    if (value !== (32'd1 << BIST_FINISHED | 32'd1 << BIST_PASSED)) begin
      fail($sformatf("BIST_RESULT 0x%08x, expected finished and passed (0x00060000), so the SRAMs are not clear", value));
      finish_check();
    end

    // Enter test mode while core_clk is low
    // The test clock muxes then switch between two low clocks and cut no pulse.
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b1;

    start_scan_test(enable_at);

    // Load, capture at the rising edge after clock load_clocks - 1 and unload
    // scan_en falls after the falling edge before the capture edge and rises after the falling edge
    // that follows it, so that falling-edge flops capture at that edge as well.
    // The SRAM monitors follow the load from its first edge.
    sram_collisions = 0;
    sram_select_changes = 0;
    -> sram_load_start;
    @(posedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(drive_at[cycle % 3]);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
      if (cycle == load_clocks - 1 || cycle == load_clocks) begin
        @(negedge core_clk);
        #(enable_at);
        scan_en = cycle != load_clocks - 1;
        if (cycle == load_clocks - 1) begin
          say("capture clock, scan_en 0");
          // The last load edge lies half a clock back, so every SRAM port holds the data it captures
          -> sram_capture;
          #0;
          say($sformatf("%0d two-port SRAM monitors, %0d read and write collisions and %0d BIST select changes in the load, %0d ports with undefined read data at the capture",
                        sram_monitors, sram_collisions, sram_select_changes, sram_undefined.size()));
          foreach (sram_undefined[port]) say($sformatf("undefined read data at the capture: port %s", sram_undefined[port]));
        end
        #(core_period / 2.0 - 2.0 - enable_at);
      end else begin
        #(core_period - 2.0 - drive_at[cycle % 3]);
      end
      if (cycle >= load_clocks)
        for (int chain = 0; chain < SCAN_CHAINS; chain++) seen[chain][cycle - load_clocks] = scan_out[chain];
      @(posedge core_clk);
      if (cycle % 2000 == 1999) say($sformatf("%0d clocks", cycle + 1));
    end
    scan_holding = 1'b0;
    scan_timing = 1'b0;

    // Check the second pattern behind the captured bits
    // A bit driven in the first unload clock comes out after the chain length, except on a chain whose
    // first flop takes scan_in on the falling edge, which captures in place of that bit.
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int captured;
      int unknown;
      int wrong;

      captured = scan_length[chain] + scan_head_falling[chain];
      unknown = 0;
      wrong = 0;
      for (int out = 0; out < captured; out++)
        if ($isunknown(seen[chain][out])) unknown++;
      for (int out = captured; out < unload_clocks; out++)
        if (seen[chain][out] !== (stream[chain][load_clocks + out - scan_length[chain]] ^ scan_invert[chain][0])) wrong++;
      say($sformatf("chain %0d: %0d bits out, %0d of them captured, %0d captured bits unknown, %0d of %0d shifted-in bits differ",
                    chain, unload_clocks, captured, unknown, wrong, unload_clocks - captured));
      $display("FIGURE capture_chain_%0d_unknown %0d", chain, unknown);
      if (wrong != 0) fail($sformatf("chain %0d: %0d bits of the second pattern differ after the captured bits", chain, wrong));
    end

    // Write every bit out, the first after the capture clock first
    file = $fopen(file_name, "w");
    if (file == 0) begin
      fail($sformatf("cannot write %s", file_name));
      finish_check();
    end
    $fdisplay(file, "capture seed %0d load %0d unload %0d scan_en_after_fall_ns %0.3f", seed, load_clocks,
              unload_clocks, enable_at);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      string bits;
      bits = "";
      for (int out = 0; out < unload_clocks; out++) bits = {bits, $sformatf("%b", seen[chain][out])};
      $fdisplay(file, "chain %0d length %0d head_falling %0d invert %0d bits %s", chain, scan_length[chain],
                scan_head_falling[chain], scan_invert[chain], bits);
    end
    $fdisplay(file, "sram monitors %0d collisions %0d select_changes %0d undefined %0d", sram_monitors,
              sram_collisions, sram_select_changes, sram_undefined.size());
    foreach (sram_undefined[port]) $fdisplay(file, "sram_undefined %s", sram_undefined[port]);
    $fdisplay(file, "end");
    $fclose(file);
    say($sformatf("wrote %s", file_name));
    finish_check();
  endtask

  // ------------------------------------------------------------------
  // ECO register written over SPI, captured and read at scan out

  string eco_register = "";
  int    eco_chain;
  int    eco_bit;
  int    eco_invert;

  task automatic eco_register_pass(input logic [31:0] first, input logic [31:0] last);
    logic [31:0] value;
    logic seen;

    // Write the other value of bit 2 first, so that the last write changes it
    chip_reset();
    spi_write(REG_IRQ_ENABLE, first);
    spi_read(REG_IRQ_ENABLE, value);
    if (value !== first) fail($sformatf("IRQ_ENABLE reads 0x%08x after a write of 0x%08x", value, first));
    spi_write(REG_IRQ_ENABLE, last);
    spi_read(REG_IRQ_ENABLE, value);
    if (value !== last) fail($sformatf("IRQ_ENABLE reads 0x%08x after a write of 0x%08x", value, last));
    say($sformatf("IRQ_ENABLE 0x%08x written after 0x%08x, reads 0x%08x", last, first, value));

    // Enter test mode while core_clk is low, with scan_en still low
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b1;
    scan_in = 4'b0000;
    #0.001;
    if (scan_held !== SCAN_HELD_VALUES) fail($sformatf("held inputs are %b", scan_held));
    scan_holding = 1'b1;
    scan_timing = 1'b1;

    // Capture on the next rising edge, then shift
    @(posedge core_clk);
    say("capture clock, scan_en 0");
    @(negedge core_clk);
    #2.0;
    scan_en = 1'b1;

    // Sample scan_out 2 ns before each rising edge up to the register's bit
    #(core_period / 2.0 - 4.0);
    for (int out = 0; out <= eco_bit; out++) begin
      if (out > 0) #(core_period - 2.0);
      seen = scan_out[eco_chain];
      @(posedge core_clk);
    end
    scan_holding = 1'b0;
    scan_timing = 1'b0;
    say($sformatf("chain %0d: bit %0d of the unload is %b, IRQ_ENABLE bit 2 written %b", eco_chain, eco_bit, seen,
                  last[2]));
    $display("FIGURE eco_register_bit_%0d %b", last[2], seen);
    if (seen !== (last[2] ^ eco_invert[0]))
      fail($sformatf("IRQ_ENABLE bit 2 (%s) at bit %0d of chain %0d: expected %b, seen %b", eco_register, eco_bit,
                     eco_chain, last[2] ^ eco_invert[0], seen));

    // Leave test mode
    @(negedge core_clk);
    #1.0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  task automatic check_eco_register();
    if (!$value$plusargs("eco_register=%s", eco_register) || !$value$plusargs("eco_chain=%d", eco_chain)
        || !$value$plusargs("eco_bit=%d", eco_bit) || !$value$plusargs("eco_invert=%d", eco_invert)) begin
      fail("no +eco_register, +eco_chain, +eco_bit or +eco_invert");
      finish_check();
    end
    if (eco_chain < 0 || eco_chain >= SCAN_CHAINS || eco_bit < 0) begin
      fail($sformatf("chain %0d or bit %0d is out of range", eco_chain, eco_bit));
      finish_check();
    end
    say($sformatf("%s: chain %0d, bit %0d of the unload%s", eco_register, eco_chain, eco_bit,
                  eco_invert ? ", inverted" : ""));

    // Set bit 2, then clear it
    // Bits 1 and 0 are always written opposite to bit 2. On the ECO's layout they are the
    // register's neighbours in its chain, so a bit read one place off fails.
    eco_register_pass(32'h0000_0003, 32'h0000_0004);
    eco_register_pass(32'h0000_0004, 32'h0000_0003);
    finish_check();
  endtask

  // ------------------------------------------------------------------

  initial begin
    rst_n = 1'b1;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    load_data = 8'h00;
    load_valid = 1'b0;
    load_last = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    if (!$value$plusargs("check=%s", check_name)) check_name = "none";
    #0.001;
    say($sformatf("core clock %0.3f ns", core_period));

    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
        finish_check();
      end
    join_none

    if (check_name == "unknowns") check_unknowns();
    else if (check_name == "bist") check_bist();
    else if (check_name == "scan") check_scan();
    else if (check_name == "capture") check_capture();
    else if (check_name == "gates") check_gates();
    else if (check_name == "reset_order") check_reset_order();
    else if (check_name == "eco_register") check_eco_register();
    else begin
      fail({"unknown check ", check_name});
      finish_check();
    end
  end

endmodule
