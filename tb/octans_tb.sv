// Octans top-level testbench
`timescale 1ns / 1ps

module octans_tb;

  // Register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_COMMAND = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_CONFIG = 7'h03;
  localparam logic [6:0] REG_KNEE = 7'h04;
  localparam logic [6:0] REG_SEED = 7'h05;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h06;
  localparam logic [6:0] REG_CANDIDATES = 7'h08;
  localparam logic [6:0] REG_ACCEPTS = 7'h09;
  localparam logic [6:0] REG_RUN_CYCLES = 7'h0A;
  localparam logic [6:0] REG_SIGNATURE = 7'h0B;
  localparam logic [6:0] REG_POSITION = 7'h0C;
  localparam logic [6:0] REG_SCHEDULE = 7'h10;
  localparam logic [6:0] REG_STATE_POINTER = 7'h20;
  localparam logic [6:0] REG_STATE_DATA = 7'h21;
  localparam logic [6:0] REG_CONSTRAINT_POINTER = 7'h22;
  localparam logic [6:0] REG_CONSTRAINT_DATA = 7'h23;
  localparam logic [6:0] REG_BIST_RESULT = 7'h30;

  localparam logic [31:0] CHIP_ID = 32'h4F43_0001;

  // COMMAND bits
  localparam logic [31:0] CMD_START = 32'h01;
  localparam logic [31:0] CMD_HALT = 32'h02;
  localparam logic [31:0] CMD_SOFT_RESET = 32'h04;
  localparam logic [31:0] CMD_CLEAR_STATE = 32'h08;
  localparam logic [31:0] CMD_BIST_START = 32'h10;
  localparam logic [31:0] CMD_CLEAR_IRQ = 32'h20;

  // STATUS bits
  localparam int RUNNING = 0;
  localparam int DRAINING = 1;
  localparam int DONE = 2;
  localparam int IRQ = 3;
  localparam int BIST_BUSY = 4;
  localparam int LOADER_BUSY = 5;
  localparam int FIFO_EMPTY = 6;
  localparam int COMMAND_REFUSED = 8;
  localparam int ACCESS_REFUSED = 9;
  localparam int PACKET_ERROR = 10;
  localparam int ACCESS_DROPPED = 11;
  localparam logic [31:0] STATUS_IDLE = 32'h40;

  // BIST_RESULT bits
  localparam int BIST_RESULT_BUSY = 16;
  localparam int BIST_RESULT_FINISHED = 17;
  localparam int BIST_RESULT_PASSED = 18;

  // Port timing
  localparam real LOAD_PERIOD = 20.0;
  localparam real LOAD_START = 3.3;
  localparam real LOAD_MIN_DELAY = 1.0;
  localparam real LOAD_MAX_DELAY = 4.5;
  localparam real SPI_HALF = 20.0;
  localparam real RESET_LOW = 200.0;
  localparam real FIRST_FRAME_DELAY = 200.0;
  localparam real FRAME_GAP = 100.0;
  localparam real SOFT_RESET_GAP = 1000.0;
  localparam real SOFT_RESET_STOP = 200.0;
  localparam real SOFT_RESET_END = 1000.0;
  localparam int SOFT_RESET_CYCLES = 16;
  // The load_clk cycles that load_ready stays low across a soft reset at these clocks. The load
  // domain is released two core edges after the core, and a release any earlier shows here first.
  localparam int SOFT_RESET_LOAD_CYCLES = 16;
  localparam int DRAIN_CYCLES = 9;
  localparam int ACCESS_CYCLES = 16;
  localparam int STATUS_LOAD_CYCLES = 3;
  localparam real OUTPUT_VALID = 11.0;

  // Case file sizes
  localparam int LOAD_DEPTH = 16384;
  localparam int REG_DEPTH = 64;
  localparam int EXPECT_DEPTH = 4096;
  localparam int HALT_DEPTH = 32768;

  // Ports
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

  // Bench state
  string   test_name = "";
  int      errors = 0;
  int      checks = 0;
  bit      reset_acted = 1'b0;
  longint  core_cycle = 0;
  longint  load_cycle = 0;
  realtime rst_low_since = 0.0;
  realtime rst_release_time = 0.0;

  // Core clock from +period_ns
  real core_period = 8.695;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) core_cycle = core_cycle + 1;

  // Load clock, drifting against core_clk
  initial begin
    load_clk = 1'b0;
    #(LOAD_START);
    forever #(LOAD_PERIOD / 2.0) load_clk = ~load_clk;
  end

  always @(posedge load_clk) load_cycle = load_cycle + 1;

  // Scan inputs toggle freely in function
  always @(posedge core_clk) scan_in <= 4'($urandom);

  // ------------------------------------------------------------------
  // Reporting

  function automatic string stamp();
    return $sformatf("%10.3f us", $realtime / 1000.0);
  endfunction

  task automatic note(input string message);
    $display("%s  %s: %s", stamp(), test_name, message);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 60) $display("%s  %s: FAIL %s", stamp(), test_name, message);
    if (errors == 60) $display("%s  %s: further failures are counted only", stamp(), test_name);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  task automatic check_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) fail($sformatf("%s is 0x%08x, expected 0x%08x", what, seen, wanted));
  endtask

  task automatic finish_bench();
    note($sformatf("%0d checks, %0d failures", checks, errors));
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, errors);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Port rules

  // Judge outputs once reset has acted
  initial begin
    wait (rst_n === 1'b0);
    #(3 * LOAD_PERIOD);
    reset_acted = 1'b1;
  end

  always @(negedge rst_n) rst_low_since = $realtime;

  // Check load-clock outputs
  always @(negedge load_clk) begin
    if (reset_acted) begin
      if ($isunknown({done, irq, load_ready}))
        fail($sformatf("done %b, irq %b, load_ready %b after reset", done, irq, load_ready));
      if (rst_n === 1'b0 && $realtime - rst_low_since > 1.0 && {done, irq, load_ready} !== 3'b000)
        fail($sformatf("done %b, irq %b, load_ready %b while rst_n is low", done, irq, load_ready));
    end
  end

  // Check scan_out and idle spi_miso
  realtime cs_high_since = 0.0;
  always @(posedge spi_cs_n) cs_high_since = $realtime;

  always @(negedge core_clk) begin
    if (reset_acted) begin
      if (scan_out !== 4'b0000) fail($sformatf("scan_out is %b in function", scan_out));
      if (spi_cs_n === 1'b1 && $realtime - cs_high_since > 1.0 && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b outside a frame", spi_miso));
    end
  end

  // ------------------------------------------------------------------
  // Resets

  realtime spi_free_at = 0.0;
  int      state_pointer = -1;
  int      constraint_pointer = -1;

  // ------------------------------------------------------------------
  // SPI master, mode 0

  real     spi_mosi_delay = 8.0;
  logic [7:0] spi_tail = 8'h85;
  real     spi_cs_delay = 5.0;
  int      spi_fast_edges = 0;
  real     spi_fast_half = 0.5;
  longint  spi_write_cycle = 0;
  realtime spi_write_time = 0.0;
  realtime spi_request_time = 0.0;
  realtime spi_frame_start = 0.0;
  realtime spi_frame_end = 0.0;
  event    spi_write_edge;

  // Send one frame. Bits after the 40th repeat spi_tail, which reads as a write of SEED if the chip
  // loses count of a frame. The first spi_fast_edges clocks run at spi_fast_half, far above the
  // specified 25 MHz, only to place a request inside a soft reset.
  task automatic spi_frame(input logic [7:0] command, input logic [31:0] data, input int clocks,
                           output logic [31:0] read_data);
    logic [39:0] bits;
    bit reading;
    real half;

    bits = {command, data};
    reading = !command[7];
    read_data = '0;
    if ($realtime < spi_free_at) #(spi_free_at - $realtime);

    // Open the frame
    spi_cs_n = 1'b0;
    spi_frame_start = $realtime;
    spi_mosi = bits[39];
    #(spi_fast_edges > 0 ? spi_fast_half : SPI_HALF);

    for (int edge_number = 1; edge_number <= clocks; edge_number++) begin
      half = (edge_number <= spi_fast_edges) ? spi_fast_half : SPI_HALF;
      spi_sclk = 1'b1;
      if (edge_number == 40) begin
        spi_write_cycle = core_cycle;
        spi_write_time = $realtime;
        -> spi_write_edge;
      end
      if ((reading && edge_number == 8) || (!reading && edge_number == 40)) spi_request_time = $realtime;
      if (reading && edge_number >= 17 && edge_number <= 48) begin
        if (reset_acted && $isunknown(spi_miso)) fail($sformatf("spi_miso unknown in read of 0x%02x", command[6:0]));
        read_data = {read_data[30:0], spi_miso};
      end else if (reset_acted && spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b at rising edge %0d of frame 0x%02x", spi_miso, edge_number, command));
      end
      #(half);
      spi_sclk = 1'b0;
      if (edge_number < clocks) begin
        if (edge_number + 1 <= spi_fast_edges) begin
          #(half / 2.0);
          spi_mosi = bits[39 - edge_number];
          #(half / 2.0);
        end else begin
          #(spi_mosi_delay);
          spi_mosi = (edge_number < 40) ? bits[39 - edge_number] : spi_tail[7 - edge_number % 8];
          #(SPI_HALF - spi_mosi_delay);
        end
      end
    end

    // Close the frame
    #(spi_cs_delay);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_frame_end = $realtime;
    spi_free_at = $realtime + FRAME_GAP;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame({1'b1, address}, data, 40, unused);
    if (address == REG_STATE_POINTER) state_pointer = int'(data[3:0]);
    if (address == REG_CONSTRAINT_POINTER) constraint_pointer = int'(data[10:0]);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b0, address}, 32'h0, 48, data);
  endtask

  task automatic spi_command(input logic [31:0] bits);
    spi_write(REG_COMMAND, bits);
    if (bits & CMD_SOFT_RESET) begin
      spi_free_at = spi_frame_end + SOFT_RESET_GAP;
      state_pointer = -1;
      constraint_pointer = -1;
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    spi_read(REG_STATUS, status);
  endtask

  task automatic expect_register(input string what, input logic [6:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    spi_read(address, value);
    check_equal(what, value, wanted);
  endtask

  task automatic read_state_word(input int word, output logic [31:0] data);
    if (state_pointer != word) spi_write(REG_STATE_POINTER, 32'(word));
    spi_read(REG_STATE_DATA, data);
    state_pointer = (word + 1) % 16;
  endtask

  task automatic read_constraint(input int bank, input int index, output logic [31:0] data);
    int address;
    address = bank * 256 + index;
    if (constraint_pointer != address) spi_write(REG_CONSTRAINT_POINTER, 32'(address));
    spi_read(REG_CONSTRAINT_DATA, data);
    constraint_pointer = (address + 1) % 2048;
  endtask

  // ------------------------------------------------------------------
  // Load port controller
  //
  // Queue entries are {mode, last, word}. Mode 0 sends a whole word, mode 1 asserts load_valid at
  // the rising edge only and mode 2 at the falling edge only, which the chip must ignore.

  logic [18:0] load_queue[$];
  bit          load_active = 1'b0;
  bit          load_paused = 1'b0;
  bit          load_garbage = 1'b0;
  bit          load_limited = 1'b1;
  int          load_overrun = 2;
  int          load_allowance = 0;
  longint      load_words_sent = 0;
  longint      load_stalls = 0;
  realtime     load_ready_rise = 0.0;
  realtime     load_resume_time = 0.0;
  bit          load_resume_pending = 1'b0;

  function automatic real load_delay();
    return LOAD_MIN_DELAY + real'($urandom % 3501) / 1000.0;
  endfunction

  // Take load_ready 0.5 ns before each rising edge, as a controller sees it at that edge
  logic        load_ready_seen = 1'b0;

  always @(negedge load_clk) begin
    #(LOAD_PERIOD / 2.0 - 0.5);
    load_ready_seen = load_ready;
  end

  initial begin : load_driver
    logic [18:0] word;
    word = '0;
    load_valid = 1'b0;
    load_last = 1'b0;
    load_data = 8'h00;
    forever begin
      // Sample load_ready, drive the upper byte
      @(posedge load_clk);
      if (load_ready_seen === 1'b1) begin
        if (load_limited) begin
          load_ready_rise = $realtime;
          load_resume_pending = 1'b1;
        end
        load_limited = 1'b0;
      end else if (!load_limited) begin
        load_limited = 1'b1;
        load_allowance = load_overrun;
      end
      if (load_limited && (load_active || load_queue.size() > 0)) load_stalls++;
      #(load_delay());
      if (load_active) begin
        load_data = word[15:8];
        load_last = word[16];
        load_valid = (word[18:17] != 2'd1);
      end else begin
        load_data = 8'($urandom);
        load_last = 1'($urandom);
        load_valid = 1'b0;
      end

      // Start the next word
      @(negedge load_clk);
      if (load_active) begin
        load_active = 1'b0;
        if (word[18:17] == 2'd0 && !load_garbage) load_words_sent++;
      end
      #(load_delay());
      if (load_garbage) begin
        word = {2'd0, 1'($urandom), 16'($urandom)};
        load_active = 1'b1;
        load_data = word[7:0];
        load_last = 1'b0;
        load_valid = 1'b1;
      end else if (!load_paused && load_queue.size() > 0 && (!load_limited || load_allowance > 0)) begin
        word = load_queue.pop_front();
        if (load_limited) load_allowance--;
        if (load_resume_pending) begin
          load_resume_time = $realtime;
          load_resume_pending = 1'b0;
        end
        load_active = 1'b1;
        load_data = word[7:0];
        load_last = 1'b0;
        load_valid = (word[18:17] != 2'd2);
      end else begin
        load_data = 8'($urandom);
        load_last = 1'b0;
        load_valid = 1'b0;
      end
    end
  end

  // Log whole words at the port and load_ready edges
  typedef struct {
    realtime     rise_time;
    logic [15:0] word;
    logic        last;
  } port_word_t;

  port_word_t  port_words[$];
  bit          port_log = 1'b0;
  logic        port_rise_valid = 1'b0;
  logic [7:0]  port_rise_data = 8'h00;
  realtime     port_rise_time = 0.0;
  realtime     ready_fell_at = 0.0;
  realtime     ready_rose_at = 0.0;

  always @(posedge load_clk) begin
    port_rise_valid = load_valid;
    port_rise_data = load_data;
    port_rise_time = $realtime;
  end

  always @(negedge load_clk) begin
    if (port_log && port_rise_valid === 1'b1 && load_valid === 1'b1)
      port_words.push_back('{port_rise_time, {load_data, port_rise_data}, load_last});
  end

  always @(load_ready) begin
    if (load_ready === 1'b0) ready_fell_at = $realtime;
    if (load_ready === 1'b1) ready_rose_at = $realtime;
  end

  task automatic load_word(input logic [15:0] word, input bit last = 1'b0);
    load_queue.push_back({2'd0, last, word});
  endtask

  task automatic load_flush();
    load_queue.delete();
  endtask

  task automatic wait_load_sent(input longint limit_cycles = 200000);
    longint start;
    start = load_cycle;
    while (load_queue.size() > 0 || load_active) begin
      @(posedge load_clk);
      if (load_cycle - start > limit_cycles) begin
        fail($sformatf("load stream stalled with %0d words queued", load_queue.size()));
        load_flush();
        return;
      end
    end
  endtask

  // Wait for an idle loader
  task automatic wait_loader_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 50; poll++) begin
      read_status(status);
      if (!status[LOADER_BUSY] && status[FIFO_EMPTY]) return;
    end
    fail($sformatf("loader still busy, STATUS 0x%08x", status));
  endtask

  // ------------------------------------------------------------------
  // Case files

  logic [19:0] load_image[LOAD_DEPTH];
  logic [39:0] register_image[REG_DEPTH];
  logic [47:0] expect_image[EXPECT_DEPTH];

  string case_folder = "tests/cases";

  function automatic string case_path(input string name, input string kind);
    return {case_folder, "/", name, ".", kind, ".hex"};
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Queue a case's load stream
  task automatic queue_case_load(input string name, output int count);
    string path;
    path = case_path(name, "load");
    count = 0;
    if (!file_exists(path)) begin
      fail({"cannot read ", path});
      return;
    end
    for (int i = 0; i < LOAD_DEPTH; i++) load_image[i] = '1;
    $readmemh(path, load_image);
    while (count < LOAD_DEPTH && load_image[count] !== '1) begin
      load_queue.push_back({2'd0, load_image[count][16:0]});
      count++;
    end
    check(count > 0, {"empty load stream ", path});
  endtask

  task automatic load_case(input string name);
    int count;
    queue_case_load(name, count);
    note($sformatf("loading %s, %0d words", name, count));
    wait_load_sent();
    wait_loader_idle();
  endtask

  task automatic apply_case_registers(input string name);
    string path;
    int count;
    path = case_path(name, "regs");
    if (!file_exists(path)) begin
      fail({"cannot read ", path});
      return;
    end
    for (int i = 0; i < REG_DEPTH; i++) register_image[i] = '1;
    $readmemh(path, register_image);
    count = 0;
    while (count < REG_DEPTH && register_image[count] !== '1) begin
      spi_write(register_image[count][38:32], register_image[count][31:0]);
      count++;
    end
    note($sformatf("%0d register writes from %s", count, path));
  endtask

  // Check a case's expects
  task automatic check_case_expects(input string name);
    string path;
    int count;
    int errors_before;
    logic [3:0] kind;
    logic [11:0] address;
    logic [31:0] wanted;
    logic [31:0] value;

    path = case_path(name, "expect");
    if (!file_exists(path)) begin
      fail({"cannot read ", path});
      return;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_image[i] = '1;
    $readmemh(path, expect_image);
    count = 0;
    errors_before = errors;
    while (count < EXPECT_DEPTH) begin
      {kind, address, wanted} = expect_image[count];
      if (kind == 4'hF) break;
      case (kind)
        4'd1: begin
          spi_read(address[6:0], value);
          check_equal($sformatf("%s register 0x%02x", name, address[6:0]), value, wanted);
        end
        4'd2: begin
          read_state_word(int'(address[3:0]), value);
          check_equal($sformatf("%s state word %0d", name, address[3:0]), value, wanted);
        end
        4'd3: begin
          read_constraint(int'(address[10:8]), int'(address[7:0]), value);
          check_equal($sformatf("%s constraint %0d/%0d", name, address[10:8], address[7:0]), value, wanted);
        end
        default: fail($sformatf("%s line %0d has kind %0d", path, count + 2, kind));
      endcase
      count++;
    end
    check(count > 0 && kind == 4'hF, {"no end line in ", path});
    note($sformatf("%s: %0d expects read, %0d differ", name, count, errors - errors_before));
  endtask

  // ------------------------------------------------------------------
  // Runs

  longint  run_start_cycle = 0;
  realtime run_start_time = 0.0;
  longint  run_done_cycle = 0;
  realtime run_done_time = 0.0;
  realtime ready_high_time = 0.0;
  realtime ready_watch_from = 0.0;
  bit      ready_watch = 1'b0;
  bit      done_low_seen = 1'b0;

  // Watch load_ready and done during runs
  always @(posedge load_clk) begin
    if (ready_watch && $realtime >= ready_watch_from && load_ready === 1'b1) ready_high_time = $realtime;
    if (done === 1'b0) done_low_seen = 1'b1;
  end

  task automatic start_run();
    spi_command(CMD_START);
    run_start_cycle = spi_write_cycle;
    run_start_time = spi_write_time;
    done_low_seen = 1'b0;
    ready_high_time = 0.0;
    ready_watch_from = spi_write_time + (ACCESS_CYCLES + 2) * core_period + (STATUS_LOAD_CYCLES + 1) * LOAD_PERIOD;
    ready_watch = 1'b1;
  endtask

  // Wait for done after START
  task automatic wait_done(input longint limit_cycles, output bit finished);
    finished = 1'b0;
    while (1) begin
      @(posedge load_clk);
      if (done_low_seen && done === 1'b1) break;
      if (core_cycle - run_start_cycle > limit_cycles) begin
        fail($sformatf("no done within %0d core cycles of START", limit_cycles));
        ready_watch = 1'b0;
        return;
      end
    end
    ready_watch = 1'b0;
    finished = 1'b1;
    run_done_cycle = core_cycle;
    run_done_time = $realtime;

    // load_ready may rise a few load cycles before the done pin
    if (ready_high_time > 0.0 && ready_high_time < run_done_time - (STATUS_LOAD_CYCLES + 2) * LOAD_PERIOD)
      fail($sformatf("load_ready high at %0.1f ns during the run", ready_high_time));
    checks++;
  endtask

  // Run one case
  task automatic run_case(input string name, input longint limit_cycles, output bit finished);
    load_case(name);
    apply_case_registers(name);
    start_run();
    note($sformatf("%s started", name));
    wait_done(limit_cycles, finished);
    if (finished)
      note($sformatf("%s done after %0d core cycles", name, run_done_cycle - run_start_cycle));
    check_case_expects(name);
  endtask


  // ------------------------------------------------------------------
  // Resets and common checks

  // Assert rst_n for the given time. The controller drops its queue because the chip loses the
  // packet, and sends random words while the load logic is in reset, which the chip must ignore.
  task automatic chip_reset(input real low_time = RESET_LOW);
    rst_n = 1'b0;
    load_flush();
    load_limited = 1'b1;
    load_allowance = 0;
    if (reset_acted) load_garbage = 1'b1;
    #(low_time - 2 * LOAD_PERIOD);
    load_garbage = 1'b0;
    #(2 * LOAD_PERIOD);
    rst_n = 1'b1;
    rst_release_time = $realtime;
    spi_free_at = $realtime + FIRST_FRAME_DELAY;
    state_pointer = -1;
    constraint_pointer = -1;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Restart the load controller after SOFT_RESET
  task automatic load_hold_for_soft_reset();
    realtime sent;
    sent = spi_frame_end;
    load_flush();
    load_paused = 1'b1;
    while (load_ready !== 1'b0) begin
      @(posedge load_clk);
      if ($realtime - sent > (ACCESS_CYCLES + 4) * core_period + 4 * LOAD_PERIOD) begin
        fail("load_ready stayed high after SOFT_RESET");
        break;
      end
    end
    @(posedge load_clk);
    load_limited = 1'b1;
    load_allowance = 0;
    load_paused = 1'b0;
  endtask

  task automatic expect_status(input string what, input logic [31:0] wanted);
    logic [31:0] status;
    read_status(status);
    check_equal({what, " STATUS"}, status, wanted);
  endtask

  // Check status after a run
  task automatic check_after_run(input string name, input bit irq_enabled);
    logic [31:0] status;
    read_status(status);
    check_equal({name, " STATUS after done"}, status,
                STATUS_IDLE | (32'd1 << DONE) | (32'(irq_enabled) << IRQ));
    check(done === 1'b1, {name, ": done pin low after the run"});
    check(irq === irq_enabled, $sformatf("%s: irq pin is %b after the run", name, irq));
  endtask

  task automatic clear_irq(input string name);
    spi_command(CMD_CLEAR_IRQ);
    #((ACCESS_CYCLES + 2) * core_period + (STATUS_LOAD_CYCLES + 1) * LOAD_PERIOD);
    check(irq === 1'b0, {name, ": irq still high after CLEAR_IRQ"});
  endtask

  // ------------------------------------------------------------------
  // Interrupt pin

  typedef struct {
    realtime edge_time;
    logic    level;
  } irq_edge_t;

  irq_edge_t irq_edges[$];
  logic      irq_level = 1'b0;
  realtime   irq_edge_time = 0.0;

  // Log each change of irq, copying the time first as for load_ready
  always @(irq) begin
    if (irq !== irq_level) begin
      irq_edge_time = $realtime;
      irq_level = irq;
      irq_edges.push_back('{irq_edge_time, irq});
    end
  end

  // Latest time from a core access to the irq pin: the access, the load_clk registers and the output delay
  function automatic real irq_bound();
    return ACCESS_CYCLES * core_period + STATUS_LOAD_CYCLES * LOAD_PERIOD + OUTPUT_VALID;
  endfunction

  // Level of irq at a time, undoing the logged edges after it from the present level
  function automatic logic irq_level_at(input realtime at);
    logic level;
    level = irq;
    for (int i = irq_edges.size() - 1; i >= 0 && irq_edges[i].edge_time > at; i--) level = !irq_edges[i].level;
    return level;
  endfunction

  function automatic int irq_edges_after(input realtime from);
    int count;
    count = 0;
    foreach (irq_edges[i]) if (irq_edges[i].edge_time > from) count++;
    return count;
  endfunction

  // Wait until the given time, then check that irq has reached the wanted level with one edge at
  // most since the cause
  task automatic check_irq_since(input string what, input realtime from, input realtime by, input logic wanted);
    logic earlier;
    int edges;
    if ($realtime < by) #(by - $realtime);
    earlier = irq_level_at(from);
    edges = irq_edges_after(from);
    check(irq === wanted && edges == (earlier === wanted ? 0 : 1),
          $sformatf("%s: irq %b %0.1f ns after the cause, was %b, %0d edges since", what, irq, $realtime - from,
                    earlier, edges));
    if (edges > 0)
      note($sformatf("%s: irq %s %0.1f ns after the cause", what, irq_edges[$].level ? "rose" : "fell",
                     irq_edges[$].edge_time - from));
  endtask

  task automatic check_irq_after_write(input string what, input logic wanted);
    check_irq_since(what, spi_write_time, spi_write_time + irq_bound(), wanted);
  endtask

  // Poll STATUS until PACKET_ERROR is set and the loader idle. The core set the bit after the
  // request of the last read that saw it clear, and by the request of the first read that saw it set.
  task automatic wait_packet_error(input string what, output realtime clear_read, output realtime set_read,
                                   output logic [31:0] status);
    clear_read = $realtime;
    set_read = 0.0;
    wait_load_sent();
    for (int poll = 0; poll < 50; poll++) begin
      read_status(status);
      if (!status[PACKET_ERROR]) clear_read = spi_request_time;
      else if (set_read == 0.0) set_read = spi_request_time;
      if (status[PACKET_ERROR] && !status[LOADER_BUSY] && status[FIFO_EMPTY]) break;
    end
    check(set_read > 0.0, $sformatf("%s: no PACKET_ERROR, STATUS 0x%08x", what, status));
    if (set_read == 0.0) set_read = $realtime;
  endtask

  // Send a rejected packet and check irq against IRQ_ENABLE bit 2
  task automatic packet_error_irq(input string what, input logic [15:0] header, input int payload, input bit enabled,
                                  input logic [31:0] other_status);
    realtime clear_read;
    realtime set_read;
    logic [31:0] status;
    logic wanted;
    note($sformatf("%s: header 0x%04x, %0d payload words", what, header, payload));
    load_word(header, payload == 0);
    for (int word = 1; word <= payload; word++) load_word(16'h0BAD ^ 16'(word), word == payload);
    wanted = enabled || other_status[IRQ];
    wait_packet_error(what, clear_read, set_read, status);
    check_irq_since(what, clear_read, set_read + irq_bound(), wanted);
    read_status(status);
    check_equal({what, " STATUS"}, status, other_status | (32'd1 << PACKET_ERROR) | (32'(wanted) << IRQ));
    check_irq_since({what, ", at the next read"}, clear_read, $realtime, wanted);
  endtask

  // Check throughput
  task automatic check_throughput(input string name, input bit figures);
    logic [31:0] candidates;
    logic [31:0] run_cycles;
    longint bench_cycles;
    real ratio;
    real slack;

    spi_read(REG_CANDIDATES, candidates);
    spi_read(REG_RUN_CYCLES, run_cycles);
    bench_cycles = run_done_cycle - run_start_cycle;
    ratio = (run_cycles == 0) ? 0.0 : real'(candidates) / real'(run_cycles);
    slack = ACCESS_CYCLES + DRAIN_CYCLES + (STATUS_LOAD_CYCLES + 1) * LOAD_PERIOD / core_period + 2;
    note($sformatf("%s: %0d candidates in %0d RUN_CYCLES, %0d core cycles from START to done",
                   name, candidates, run_cycles, bench_cycles));
    if (figures) begin
      $display("FIGURE cycles %0d", bench_cycles);
      $display("FIGURE candidates_per_cycle %0.6f", ratio);
      $display("FIGURE run_start_ns %0.1f", run_start_time);
      $display("FIGURE run_end_ns %0.1f", run_done_time);
    end
    check(candidates == run_cycles && run_cycles != 0,
          $sformatf("%s: CANDIDATES %0d and RUN_CYCLES %0d differ", name, candidates, run_cycles));
    check(longint'(run_cycles) <= bench_cycles && real'(bench_cycles) <= real'(run_cycles) + slack,
          $sformatf("%s: RUN_CYCLES %0d against %0d bench cycles", name, run_cycles, bench_cycles));
  endtask

  // Read back case registers
  task automatic check_case_registers(input string name);
    logic [31:0] value;
    logic [31:0] mask;
    logic [6:0] address;
    int count;
    count = 0;
    while (count < REG_DEPTH && register_image[count] !== '1) begin
      address = register_image[count][38:32];
      case (address)
        REG_CONFIG: mask = 32'h00FF_03FF;
        REG_KNEE: mask = 32'h007F_FFFF;
        REG_IRQ_ENABLE: mask = 32'h0000_0007;
        default: mask = 32'hFFFF_FFFF;
      endcase
      spi_read(address, value);
      check_equal($sformatf("%s register 0x%02x", name, address), value, register_image[count][31:0] & mask);
      count++;
    end
  endtask

  // ------------------------------------------------------------------
  // Halt table

  logic [47:0] halt_image[HALT_DEPTH];

  task automatic read_halt_table(input string name, output bit ok);
    string path;
    path = case_path(name, "halt");
    ok = file_exists(path);
    if (!ok) begin
      fail({"cannot read ", path});
      return;
    end
    for (int i = 0; i < HALT_DEPTH; i++) halt_image[i] = '1;
    $readmemh(path, halt_image);
  endtask

  // Check a halt against its table block
  task automatic check_halt_block(input string name, input int count);
    int line;
    logic [3:0] kind;
    logic [11:0] address;
    logic [31:0] wanted;
    logic [31:0] value;
    int compared;

    line = 0;
    while (line < HALT_DEPTH && halt_image[line][47:44] != 4'hF
           && !(halt_image[line][47:44] == 4'd4 && int'(halt_image[line][43:32]) == count))
      line++;
    if (line >= HALT_DEPTH || halt_image[line][47:44] != 4'd4) begin
      fail($sformatf("%s: no halt table block for %0d candidates", name, count));
      return;
    end

    spi_read(REG_SIGNATURE, value);
    check_equal($sformatf("%s SIGNATURE after %0d", name, count), value, halt_image[line][31:0]);
    compared = 1;
    line++;
    while (line < HALT_DEPTH) begin
      {kind, address, wanted} = halt_image[line];
      if (kind == 4'd4 || kind == 4'hF) break;
      case (kind)
        4'd5: begin
          spi_read(REG_ACCEPTS, value);
          check_equal($sformatf("%s ACCEPTS after %0d", name, count), value, wanted);
        end
        4'd6: begin
          spi_read(REG_POSITION, value);
          check_equal($sformatf("%s POSITION after %0d", name, count), value, wanted);
        end
        4'd2: begin
          read_state_word(int'(address[3:0]), value);
          check_equal($sformatf("%s state word %0d after %0d", name, address[3:0], count), value, wanted);
        end
        4'd3: begin
          read_constraint(int'(address[10:8]), int'(address[7:0]), value);
          check_equal($sformatf("%s constraint %0d/%0d after %0d", name, address[10:8], address[7:0], count),
                      value, wanted);
        end
        default: fail($sformatf("%s: halt table line %0d has kind %0d", name, line + 2, kind));
      endcase
      compared++;
      line++;
    end
    note($sformatf("%s: halt after %0d candidates compared with %0d table lines", name, count, compared));
  endtask

  // Halt a case in mid-run
  task automatic halt_case(input string name, input int delay_cycles);
    bit finished;
    logic [31:0] candidates;
    logic [31:0] run_cycles;
    longint halt_cycle;
    logic [31:0] status;

    load_case(name);
    apply_case_registers(name);
    start_run();
    wait_core_cycles(delay_cycles);
    spi_command(CMD_HALT);
    halt_cycle = spi_write_cycle;
    wait_done(200000, finished);
    if (!finished) return;
    check(real'(run_done_cycle - halt_cycle) <= ACCESS_CYCLES + DRAIN_CYCLES + (STATUS_LOAD_CYCLES + 1) * LOAD_PERIOD / core_period + 2,
          $sformatf("%s: done %0d core cycles after HALT", name, run_done_cycle - halt_cycle));
    spi_read(REG_CANDIDATES, candidates);
    spi_read(REG_RUN_CYCLES, run_cycles);
    note($sformatf("%s: halted after %0d candidates, %0d cycles after START", name, candidates,
                   halt_cycle - run_start_cycle));
    check(candidates == run_cycles, $sformatf("%s: CANDIDATES %0d, RUN_CYCLES %0d after halt", name, candidates, run_cycles));
    check(longint'(candidates) <= halt_cycle - run_start_cycle + ACCESS_CYCLES
          && longint'(candidates) + ACCESS_CYCLES + 1 >= halt_cycle - run_start_cycle - ACCESS_CYCLES,
          $sformatf("%s: %0d candidates for a HALT %0d cycles after START", name, candidates, halt_cycle - run_start_cycle));
    check_after_run(name, 1'b1);
    check_halt_block(name, int'(candidates));
  endtask

  // ------------------------------------------------------------------
  // Load tasks

  task automatic load_constraint_packet(input int bank, input int index, input logic [31:0] words[$],
                                        input bit last = 1'b1);
    load_word(16'h2000 | 16'(bank << 8) | 16'(index));
    foreach (words[i]) begin
      load_word(words[i][15:0]);
      load_word(words[i][31:16], last && i == words.size() - 1);
    end
  endtask

  function automatic logic [31:0] pattern_word(input int bank, input int index, input int pass);
    return {8'(pass * 37 + bank), 8'(index), 8'(index ^ 8'h5A), 8'(pass + 1)};
  endfunction

  // Check a short load after a reset
  task automatic check_load_after_reset(input string what, input int pass);
    logic [31:0] words[$];
    logic [31:0] value;
    logic [31:0] status;
    words = '{pattern_word(0, 200, pass), pattern_word(0, 201, pass)};
    load_constraint_packet(0, 200, words);
    wait_load_sent();
    wait_loader_idle();
    read_constraint(0, 200, value);
    check_equal($sformatf("%s constraint 0/200", what), value, words[0]);
    read_constraint(0, 201, value);
    check_equal($sformatf("%s constraint 0/201", what), value, words[1]);
    read_status(status);
    check(!status[PACKET_ERROR], $sformatf("%s: PACKET_ERROR after reset, STATUS 0x%08x", what, status));
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    bit finished;
    expect_register("ID", REG_ID, CHIP_ID);
    expect_status("after reset", STATUS_IDLE);
    run_case("workload", 100000, finished);
    if (!finished) return;
    check_throughput("workload", 1'b1);
    check_after_run("workload", 1'b1);
    clear_irq("workload");
    expect_status("workload after CLEAR_IRQ", STATUS_IDLE | (32'd1 << DONE));

    // Then half the banks, after a reset
    chip_reset();
    test_half_load();
  endtask

  task automatic test_half_load();
    bit finished;
    run_case("half_load", 100000, finished);
    if (!finished) return;
    check_throughput("half_load", 1'b0);
    check_after_run("half_load", 1'b1);
  endtask

  // Load, idle and compare
  task automatic test_idle();
    realtime idle_start;
    longint ready_low;
    longint pins_high;
    load_case("idle");
    apply_case_registers("idle");
    check_case_registers("idle");
    check_case_expects("idle");
    expect_status("idle", STATUS_IDLE);

    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    ready_low = 0;
    pins_high = 0;
    repeat (2000) begin
      @(negedge load_clk);
      if (load_ready !== 1'b1) ready_low++;
      if (done !== 1'b0 || irq !== 1'b0) pins_high++;
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    note($sformatf("idle for %0.1f us", ($realtime - idle_start) / 1000.0));
    check(ready_low == 0, $sformatf("load_ready low in %0d idle load cycles", ready_low));
    check(pins_high == 0, $sformatf("done or irq high in %0d idle load cycles", pins_high));

    expect_status("after idle", STATUS_IDLE);
    check_case_registers("idle");
    check_case_expects("idle");
  endtask

  task automatic test_collisions();
    bit finished;
    run_case("collisions", 100000, finished);
    if (finished) check_throughput("collisions", 1'b0);
    chip_reset();
    run_case("greedy", 100000, finished);
    if (finished) check_throughput("greedy", 1'b0);

    // Counterexample of the pipeline model without the S7 replacement
    chip_reset();
    run_case("s7_forward", 100000, finished);
    if (finished) check_throughput("s7_forward", 1'b0);
  endtask

  // Number format limits, then full size
  task automatic test_extremes();
    bit finished;
    run_case("extremes", 100000, finished);
    if (finished) check_throughput("extremes", 1'b0);
    chip_reset();
    run_case("bench_full", 100000, finished);
    if (finished) check_throughput("bench_full", 1'b0);
  endtask

  // Eight banks, then four, no reset
  task automatic test_two_jobs();
    bit finished;
    run_case("two_jobs_1", 100000, finished);
    if (finished) check_after_run("two_jobs_1", 1'b1);
    run_case("two_jobs_2", 100000, finished);
    if (finished) begin
      check_throughput("two_jobs_2", 1'b0);
      check_after_run("two_jobs_2", 1'b1);
    end
  endtask

  task automatic test_halt();
    bit ok;
    bit finished;
    logic [31:0] earlier;
    logic [31:0] later;

    read_halt_table("halt", ok);
    if (!ok) return;

    // Halt in mid-run
    halt_case("halt", 1000);

    // Halt while halted does nothing
    read_status(earlier);
    spi_command(CMD_HALT);
    read_status(later);
    check_equal("STATUS after HALT while halted", later, earlier);

    // Halt as early as the next frame allows
    halt_case("halt", 0);

    // Reload and run to the end
    run_case("halt", 100000, finished);
    if (finished) check_throughput("halt", 1'b0);
  endtask

  task automatic test_resets();
    bit finished;
    logic [31:0] value;
    realtime released_at;
    realtime reset_from;
    int count;

    // Chip reset in mid-run
    load_case("halt");
    apply_case_registers("halt");
    start_run();
    wait_core_cycles(300);
    note("rst_n in mid-run");
    chip_reset();
    released_at = $realtime;
    queue_case_load("halt", count);
    spi_read(REG_ID, value);
    check_equal("ID in the first frame after rst_n", value, CHIP_ID);
    check(spi_frame_start - released_at < FIRST_FRAME_DELAY + 1.0, "first frame after rst_n is late");
    check(load_ready_rise >= released_at && load_ready_rise - released_at <= 10 * LOAD_PERIOD,
          $sformatf("load_ready rose %0.1f ns after rst_n", load_ready_rise - released_at));
    check(load_resume_time > load_ready_rise && load_resume_time - load_ready_rise < LOAD_PERIOD,
          "first load word not sent as soon as load_ready rose");
    spi_read(REG_STATUS, value);
    check_equal("STATUS after rst_n, loader bits aside", value & ~(32'd1 << LOADER_BUSY | 32'd1 << FIFO_EMPTY), 32'h0);
    expect_register("CANDIDATES after rst_n", REG_CANDIDATES, 32'h0);
    expect_register("SIGNATURE after rst_n", REG_SIGNATURE, 32'h0);
    expect_register("SEED after rst_n", REG_SEED, 32'h0);
    check(done === 1'b0, "done high after rst_n");
    wait_load_sent();
    wait_loader_idle();
    apply_case_registers("halt");
    start_run();
    wait_done(100000, finished);
    check_case_expects("halt");

    // Soft reset in mid-run
    load_case("halt");
    apply_case_registers("halt");
    start_run();
    wait_core_cycles(300);
    note("SOFT_RESET in mid-run");
    spi_command(CMD_SOFT_RESET);
    released_at = spi_frame_end;
    load_hold_for_soft_reset();
    queue_case_load("halt", count);
    spi_read(REG_STATUS, value);
    check(spi_frame_start - released_at < SOFT_RESET_GAP + 1.0, "first frame after SOFT_RESET is late");
    check_equal("STATUS after SOFT_RESET, loader bits aside", value & ~(32'd1 << LOADER_BUSY | 32'd1 << FIFO_EMPTY), 32'h0);
    expect_register("CANDIDATES after SOFT_RESET", REG_CANDIDATES, 32'h0);
    expect_register("SEED after SOFT_RESET", REG_SEED, 32'h0);
    check(done === 1'b0, "done high after SOFT_RESET in mid-run");
    check(load_resume_time > load_ready_rise && load_resume_time - load_ready_rise < LOAD_PERIOD,
          "first load word not sent as soon as load_ready rose after SOFT_RESET");
    wait_load_sent();
    wait_loader_idle();
    apply_case_registers("halt");
    start_run();
    wait_done(100000, finished);
    check_case_expects("halt");

    // Soft reset during loads, eight phases
    for (int pass = 0; pass < 8; pass++) begin
      longint target;
      queue_case_load("halt", count);
      target = load_words_sent + 5 + 23 * pass;
      while (load_words_sent < target) @(posedge load_clk);
      #(pass * (LOAD_PERIOD / 8.0 + core_period / 8.0));
      spi_command(CMD_SOFT_RESET);
      load_hold_for_soft_reset();
      check_load_after_reset($sformatf("SOFT_RESET in load pass %0d", pass), pass);
    end

    // Chip reset during loads, eight phases
    for (int pass = 0; pass < 8; pass++) begin
      longint target;
      queue_case_load("halt", count);
      target = load_words_sent + 7 + 23 * pass;
      while (load_words_sent < target) @(posedge load_clk);
      #(pass * (LOAD_PERIOD / 8.0 + core_period / 8.0));
      chip_reset();
      check_load_after_reset($sformatf("rst_n in load pass %0d", pass), pass + 8);
    end

    // Cut frames during a load
    queue_case_load("halt", count);
    spi_write(REG_SEED, 32'h1357_9BDF);
    for (int clocks = 1; clocks < 40; clocks += 6) begin
      spi_frame({1'b1, REG_SEED}, 32'hDEAD_0000 | 32'(clocks), clocks, value);
      spi_read(REG_SEED, value);
      check_equal($sformatf("SEED after a write frame cut at %0d clocks", clocks), value, 32'h1357_9BDF);
    end
    spi_frame({1'b1, REG_SEED}, 32'hDEAD_0039, 39, value);
    spi_frame({1'b0, REG_ID}, 32'h0, 30, value);
    spi_read(REG_SEED, value);
    check_equal("SEED after a 39-clock write and a cut read", value, 32'h1357_9BDF);
    wait_load_sent();
    wait_loader_idle();

    // Resets together in mid-run. Passes 0 and 1 assert rst_n while SOFT_RESET holds the core, and
    // pass 2 asserts it in the 20th clock of a frame that spi_cs_n then cuts.
    for (int pass = 0; pass < 3; pass++) begin
      realtime frame_begin;
      load_case("halt");
      apply_case_registers("halt");
      start_run();
      queue_case_load("halt", count);
      wait_core_cycles(200);
      note($sformatf("resets together, pass %0d", pass));
      if (pass < 2) begin
        spi_command(CMD_SOFT_RESET);
        #(pass == 0 ? 40.0 : 120.0);
        chip_reset();
        if (spi_free_at < spi_frame_end + SOFT_RESET_GAP) spi_free_at = spi_frame_end + SOFT_RESET_GAP;
      end else begin
        frame_begin = (spi_free_at > $realtime) ? spi_free_at : $realtime;
        fork
          spi_frame({1'b1, REG_SEED}, 32'hBAD0_BAD0, 20, value);
          begin
            #(frame_begin - $realtime + SPI_HALF + 19 * 2 * SPI_HALF + SPI_HALF / 2);
            chip_reset();
          end
        join
      end
      released_at = $realtime;
      queue_case_load("halt", count);
      spi_read(REG_ID, value);
      check_equal($sformatf("ID after resets together, pass %0d", pass), value, CHIP_ID);
      check(load_ready_rise >= released_at && load_ready_rise - released_at <= 10 * LOAD_PERIOD,
            $sformatf("load_ready rose %0.1f ns after rst_n, pass %0d", load_ready_rise - released_at, pass));
      expect_register($sformatf("SEED after resets together, pass %0d", pass), REG_SEED, 32'h0);
      check(done === 1'b0, "done high after resets together");
      wait_load_sent();
      wait_loader_idle();
      apply_case_registers("halt");
      start_run();
      wait_done(100000, finished);
      check_case_expects("halt");
    end

    // Chip reset with every interrupt enabled and a packet error pending
    spi_command(CMD_CLEAR_IRQ);
    check_irq_after_write("CLEAR_IRQ before rst_n", 1'b0);
    spi_write(REG_IRQ_ENABLE, 32'h7);
    expect_register("IRQ_ENABLE written 7 before rst_n", REG_IRQ_ENABLE, 32'h7);
    packet_error_irq("packet cut inside a record before rst_n", 16'h2000 | 16'd252, 1, 1'b1,
                     STATUS_IDLE | (32'd1 << DONE));
    note("rst_n with a packet error pending");
    reset_from = $realtime;
    chip_reset();
    expect_register("IRQ_ENABLE after rst_n with 7 written", REG_IRQ_ENABLE, 32'h0);
    expect_status("after rst_n with a packet error pending", STATUS_IDLE);
    spi_write(REG_IRQ_ENABLE, 32'h4);
    check_irq_after_write("IRQ_ENABLE 4 after rst_n", 1'b0);
    check_irq_since("rst_n with a packet error pending", reset_from, $realtime, 1'b0);
  endtask

  // Packet error interrupt, from the end of a run with its own interrupt enabled
  task automatic test_packet_error_irq();
    bit finished;
    logic [31:0] done_idle;
    logic [31:0] pending;
    realtime run_from;
    done_idle = STATUS_IDLE | (32'd1 << DONE);
    pending = (32'd1 << PACKET_ERROR) | (32'd1 << IRQ);

    // Clear the finished run
    check(irq === 1'b1, "irq low after the collisions run");
    spi_command(CMD_CLEAR_IRQ);
    check_irq_after_write("CLEAR_IRQ after the run", 1'b0);
    expect_status("after CLEAR_IRQ of the run", done_idle);

    // Reject a packet with bit 2 clear
    spi_write(REG_IRQ_ENABLE, 32'h3);
    expect_register("IRQ_ENABLE written 3", REG_IRQ_ENABLE, 32'h3);
    packet_error_irq("header with load_last, IRQ_ENABLE 3", 16'h2000 | 16'd252, 0, 1'b0, done_idle);

    // Enable the pending error, mask it, then enable it alone
    spi_write(REG_IRQ_ENABLE, 32'h7);
    check_irq_after_write("IRQ_ENABLE 7 with a packet error pending", 1'b1);
    expect_register("IRQ_ENABLE written 7", REG_IRQ_ENABLE, 32'h7);
    expect_status("IRQ_ENABLE 7 with a packet error pending", done_idle | pending);
    spi_write(REG_IRQ_ENABLE, 32'h3);
    check_irq_after_write("IRQ_ENABLE 3 with a packet error pending", 1'b0);
    expect_status("IRQ_ENABLE 3 with a packet error pending", done_idle | (32'd1 << PACKET_ERROR));
    spi_write(REG_IRQ_ENABLE, 32'h4);
    check_irq_after_write("IRQ_ENABLE 4 with a packet error pending", 1'b1);
    expect_register("IRQ_ENABLE written 4", REG_IRQ_ENABLE, 32'h4);

    // Clear the error, which leaves the enables as written
    spi_command(CMD_CLEAR_IRQ);
    check_irq_after_write("CLEAR_IRQ of a packet error", 1'b0);
    expect_status("after CLEAR_IRQ of a packet error", done_idle);
    expect_register("IRQ_ENABLE after CLEAR_IRQ", REG_IRQ_ENABLE, 32'h4);

    // Reject a packet with bit 2 set
    spi_write(REG_IRQ_ENABLE, 32'h7);
    packet_error_irq("packet of type 6, IRQ_ENABLE 7", 16'h6000, 1, 1'b1, done_idle);

    // Halt a short run over the pending error
    run_from = $realtime;
    start_run();
    spi_command(CMD_HALT);
    wait_done(20000, finished);
    check_irq_since("run halted over a pending packet error", run_from, $realtime, 1'b1);
    expect_status("run finished with a packet error pending", done_idle | pending);

    // Enable each source alone with both pending
    spi_write(REG_IRQ_ENABLE, 32'h2);
    check_irq_after_write("IRQ_ENABLE 2 with both sources pending", 1'b0);
    expect_status("IRQ_ENABLE 2 with both sources pending", done_idle | (32'd1 << PACKET_ERROR));
    spi_write(REG_IRQ_ENABLE, 32'h1);
    check_irq_after_write("IRQ_ENABLE 1 with both sources pending", 1'b1);
    spi_write(REG_IRQ_ENABLE, 32'h0);
    check_irq_after_write("IRQ_ENABLE 0 with both sources pending", 1'b0);
    spi_write(REG_IRQ_ENABLE, 32'h4);
    check_irq_after_write("IRQ_ENABLE 4 with both sources pending", 1'b1);
    spi_write(REG_IRQ_ENABLE, 32'h7);
    check_irq_after_write("IRQ_ENABLE 7 with both sources pending", 1'b1);
    expect_status("IRQ_ENABLE 7 with both sources pending", done_idle | pending);

    // Clear both
    spi_command(CMD_CLEAR_IRQ);
    check_irq_after_write("CLEAR_IRQ with both sources pending", 1'b0);
    expect_status("after CLEAR_IRQ of both sources", done_idle);
    expect_register("IRQ_ENABLE after CLEAR_IRQ of both sources", REG_IRQ_ENABLE, 32'h7);
  endtask

  task automatic test_load_port();
    bit finished;
    int count;
    logic [31:0] value;
    logic [31:0] words[$];
    logic [31:0] status;
    longint stalls;
    realtime test_start;

    // Seed words for the cut packet
    test_start = $realtime;
    words = '{32'h0000_0101, 32'h0000_0202};
    load_constraint_packet(0, 250, words);

    // Load with bad packets and half-valid words
    for (int i = 0; i < LOAD_DEPTH; i++) load_image[i] = '1;
    if (!file_exists(case_path("collisions", "load"))) begin
      fail("cannot read the collisions case");
      return;
    end
    load_word(16'h0ABC);
    load_word(16'h5123, 1'b1);
    load_word(16'h2000 | 16'd250, 1'b1);
    $readmemh(case_path("collisions", "load"), load_image);
    count = 0;
    while (count < LOAD_DEPTH && load_image[count] !== '1) begin
      if (count % 7 == 3) load_queue.push_back({2'd1, 1'($urandom), 16'($urandom)});
      if (count % 11 == 5) load_queue.push_back({2'd2, 1'($urandom), 16'($urandom)});
      load_queue.push_back({2'd0, load_image[count][16:0]});
      count++;
    end

    // Cut a record and a constraint word
    load_word(16'h1003);
    for (int i = 0; i < 11; i++) load_word(16'($urandom), i == 10);
    load_word(16'h2000 | 16'd250);
    load_word(16'h7777);
    load_word(16'h7777);
    load_word(16'h8888, 1'b1);
    note($sformatf("loading collisions with bad packets, %0d queued words", load_queue.size()));
    wait_load_sent();
    wait_loader_idle();

    read_status(status);
    check(status[PACKET_ERROR], $sformatf("no PACKET_ERROR after bad packets, STATUS 0x%08x", status));
    check_irq_since("bad packets with IRQ_ENABLE at its reset value", test_start, $realtime, 1'b0);
    read_constraint(0, 250, value);
    check_equal("constraint 0/250 after a cut packet", value, 32'h7777_7777);
    read_constraint(0, 251, value);
    check_equal("constraint 0/251 after a cut packet", value, 32'h0000_0202);
    spi_command(CMD_CLEAR_IRQ);
    expect_status("after CLEAR_IRQ", STATUS_IDLE);
    apply_case_registers("collisions");
    start_run();
    wait_done(100000, finished);
    check_case_expects("collisions");
    test_packet_error_irq();

    // Start a run between two packets and resume the stream once START has acted, so that
    // load_ready falls in mid-packet with the overrun words in flight
    chip_reset();
    load_case("half_load");
    apply_case_registers("half_load");
    for (int packet = 0; packet < 8; packet++) begin
      words.delete();
      for (int index = 32 * packet; index < 32 * packet + 32; index++) words.push_back(pattern_word(7, index, 3));
      load_constraint_packet(7, 32 * packet, words);
      if (packet == 1) begin
        wait_load_sent();
        load_paused = 1'b1;
      end
    end
    stalls = load_stalls;
    fork
      begin
        @(spi_write_edge);
        #((ACCESS_CYCLES + 1) * core_period);
        load_paused = 1'b0;
      end
    join_none
    start_run();
    read_status(status);
    check(status[RUNNING], $sformatf("START between packets not taken, STATUS 0x%08x", status));
    wait_done(100000, finished);
    check(load_stalls > stalls, "load_ready did not fall in mid-burst");
    note($sformatf("%0d load cycles stalled on load_ready", load_stalls - stalls));
    wait_load_sent();
    wait_loader_idle();
    for (int index = 0; index < 256; index++) begin
      read_constraint(7, index, value);
      check_equal($sformatf("streamed constraint 7/%0d", index), value, pattern_word(7, index, 3));
    end
    spi_command(CMD_CLEAR_IRQ);
    check_case_expects("half_load");
  endtask

  // Check a refused command
  task automatic refused_during_run(input string name, input logic [31:0] bits);
    logic [31:0] status;
    spi_command(bits);
    read_status(status);
    check_equal({name, " during a run, STATUS"}, status & 32'h0000_0713,
                (32'd1 << RUNNING) | (32'd1 << COMMAND_REFUSED));
    spi_command(CMD_CLEAR_IRQ);
  endtask

  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] words[$];
    logic [31:0] status;
    bit finished;
    bit ok;
    logic [6:0] unlisted[$];

    // Every register
    expect_register("ID", REG_ID, CHIP_ID);
    expect_status("after reset", STATUS_IDLE);
    expect_register("BIST_RESULT after reset", REG_BIST_RESULT, 32'h0);
    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] data;
      data = pass ? 32'hFFFF_FFFF : 32'hA5C3_9617;
      spi_write(REG_CONFIG, data);
      spi_write(REG_KNEE, data);
      spi_write(REG_SEED, data);
      spi_write(REG_IRQ_ENABLE, data);
      spi_write(REG_STATE_POINTER, data);
      spi_write(REG_CONSTRAINT_POINTER, data);
      for (int j = 0; j < 16; j++) spi_write(REG_SCHEDULE + 7'(j), data ^ 32'(j * 32'h0101_0101));
      expect_register("CONFIG", REG_CONFIG, data & 32'h00FF_03FF);
      expect_register("KNEE", REG_KNEE, data & 32'h007F_FFFF);
      expect_register("SEED", REG_SEED, data);
      expect_register("IRQ_ENABLE", REG_IRQ_ENABLE, data & 32'h7);
      expect_register("STATE_POINTER", REG_STATE_POINTER, data & 32'hF);
      expect_register("CONSTRAINT_POINTER", REG_CONSTRAINT_POINTER, data & 32'h7FF);
      for (int j = 0; j < 16; j++)
        expect_register($sformatf("SCHEDULE[%0d]", j), REG_SCHEDULE + 7'(j), data ^ 32'(j * 32'h0101_0101));
    end
    unlisted = '{7'h07, 7'h0D, 7'h0E, 7'h0F, 7'h24, 7'h2F, 7'h31, 7'h40, 7'h7F};
    foreach (unlisted[i]) expect_register($sformatf("unlisted 0x%02x", unlisted[i]), unlisted[i], 32'h0);
    spi_write(REG_ID, 32'h0);
    spi_write(REG_CANDIDATES, 32'hFFFF_FFFF);
    expect_register("ID after a write", REG_ID, CHIP_ID);
    expect_register("CANDIDATES after a write", REG_CANDIDATES, 32'h0);

    // Short frame ends, back to back
    spi_cs_delay = 0.1;
    for (int j = 0; j < 16; j++) spi_write(REG_SCHEDULE + 7'(j), 32'hC001_0000 + 32'(j));
    spi_write(REG_SEED, 32'h0F0F_1234);
    spi_cs_delay = 5.0;
    for (int j = 0; j < 16; j++) expect_register($sformatf("SCHEDULE[%0d] after a short frame", j),
                                                 REG_SCHEDULE + 7'(j), 32'hC001_0000 + 32'(j));
    expect_register("SEED after a short frame", REG_SEED, 32'h0F0F_1234);

    // Long and short write frames
    spi_frame({1'b1, REG_KNEE}, 32'h0012_3456, 48, value);
    expect_register("KNEE after a 48-clock write", REG_KNEE, 32'h0012_3456);
    spi_frame({1'b1, REG_KNEE}, 32'h0023_4567, 136, value);
    expect_register("KNEE after a 136-clock write", REG_KNEE, 32'h0023_4567);
    expect_register("SEED after a 136-clock write", REG_SEED, 32'h0F0F_1234);
    spi_frame({1'b1, REG_KNEE}, 32'h0065_4321, 39, value);
    expect_register("KNEE after a 39-clock write", REG_KNEE, 32'h0023_4567);

    // Refuse START for n out of range
    spi_write(REG_CONFIG, 32'h00FF_000F);
    spi_command(CMD_START);
    expect_status("START with n = 15", STATUS_IDLE | (32'd1 << COMMAND_REFUSED));
    spi_write(REG_CONFIG, 32'h00FF_0201);
    spi_command(CMD_CLEAR_IRQ | CMD_START);
    expect_status("START with n = 513", STATUS_IDLE | (32'd1 << COMMAND_REFUSED));
    spi_command(CMD_CLEAR_IRQ);
    expect_status("after CLEAR_IRQ", STATUS_IDLE);

    // Refuse START inside a packet
    load_word(16'h2000 | 16'd100);
    load_word(16'h1111);
    wait_load_sent();
    wait_core_cycles(20);
    spi_write(REG_CONFIG, 32'h00FF_0010);
    spi_command(CMD_START);
    read_status(status);
    check(status[LOADER_BUSY], $sformatf("LOADER_BUSY clear inside a packet, STATUS 0x%08x", status));
    check(status[COMMAND_REFUSED] && !status[RUNNING],
          $sformatf("START taken inside a packet, STATUS 0x%08x", status));
    spi_command(CMD_BIST_START);
    read_status(status);
    check(!status[BIST_BUSY], "BIST_START taken inside a packet");
    load_word(16'h2222, 1'b1);
    wait_load_sent();
    wait_loader_idle();
    read_constraint(0, 100, value);
    check_equal("constraint 0/100 after the held packet", value, 32'h2222_1111);
    spi_command(CMD_CLEAR_IRQ);

    // Refused writes during a run, then HALT with START
    read_halt_table("halt", ok);
    load_case("halt");
    apply_case_registers("halt");
    start_run();
    spi_write(REG_CONFIG, 32'h0001_0011);
    spi_write(REG_KNEE, 32'h0000_0001);
    spi_write(REG_SEED, 32'h0000_0001);
    spi_write(REG_SCHEDULE, 32'h0000_0000);
    spi_read(REG_CONSTRAINT_DATA, value);
    check_equal("CONSTRAINT_DATA during a run", value, 32'h0);
    read_status(status);
    check_equal("STATUS after refused writes", status & 32'h0000_0713, (32'd1 << RUNNING) | (32'd1 << ACCESS_REFUSED));
    spi_read(REG_STATE_DATA, value);
    spi_command(CMD_HALT | CMD_START);
    wait_done(100000, finished);
    read_status(status);
    check_equal("STATUS after HALT and START together", status & 32'h0000_0717,
                (32'd1 << DONE) | (32'd1 << COMMAND_REFUSED) | (32'd1 << ACCESS_REFUSED));
    spi_read(REG_CANDIDATES, value);
    if (ok && finished) check_halt_block("spi halt", int'(value));
    check_case_registers("halt");
    spi_command(CMD_CLEAR_IRQ);
    expect_status("after CLEAR_IRQ", STATUS_IDLE | (32'd1 << DONE));

    // Refused commands during a run
    load_case("halt");
    apply_case_registers("halt");
    start_run();
    refused_during_run("START", CMD_START);
    refused_during_run("CLEAR_STATE", CMD_CLEAR_STATE);
    refused_during_run("BIST_START", CMD_BIST_START);
    refused_during_run("START and BIST_START", CMD_START | CMD_BIST_START);
    wait_done(100000, finished);
    check_case_expects("halt");
    spi_command(CMD_CLEAR_IRQ);

    // Pointer wrap
    words = '{32'hAAAA_0001};
    load_constraint_packet(2, 255, words);
    words = '{32'hBBBB_0002};
    load_constraint_packet(3, 0, words);
    wait_load_sent();
    wait_loader_idle();
    read_constraint(2, 255, value);
    check_equal("constraint 2/255", value, 32'hAAAA_0001);
    spi_read(REG_CONSTRAINT_DATA, value);
    check_equal("CONSTRAINT_DATA after index 255", value, 32'hBBBB_0002);
    spi_write(REG_STATE_POINTER, 32'd15);
    spi_read(REG_STATE_DATA, earlier);
    expect_register("STATE_POINTER after word 15", REG_STATE_POINTER, 32'h0);
    state_pointer = -1;

    // Read bank 5 while loading it
    for (int index = 0; index < 256; index++) begin
      words = '{pattern_word(5, index, 0)};
      load_constraint_packet(5, index, words);
    end
    wait_load_sent();
    wait_loader_idle();
    spi_write(REG_CONSTRAINT_POINTER, 32'h500);
    for (int index = 0; index < 256; index++) begin
      for (int repeat_count = 0; repeat_count < 36; repeat_count++) begin
        words = '{pattern_word(5, index, 1 + repeat_count % 2)};
        load_constraint_packet(5, index, words);
      end
      while (load_queue.size() > 33 * 3) @(posedge load_clk);
      spi_read(REG_CONSTRAINT_DATA, value);
      if (value !== pattern_word(5, index, 0) && value !== pattern_word(5, index, 1)
          && value !== pattern_word(5, index, 2))
        fail($sformatf("constraint 5/%0d read 0x%08x while loading, neither old nor new", index, value));
      checks++;
      wait_load_sent();
    end
    wait_loader_idle();
    constraint_pointer = -1;
    for (int index = 0; index < 256; index++) begin
      read_constraint(5, index, value);
      check_equal($sformatf("constraint 5/%0d after the load", index), value, pattern_word(5, index, 2));
    end
    read_status(status);
    check(!status[PACKET_ERROR] && !status[ACCESS_REFUSED],
          $sformatf("STATUS 0x%08x after reads during loads", status));
  endtask

  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] status;
    longint start;
    longint irq_rise_cycle;
    longint length;
    bit finished;
    string fault_name;
    int open;
    int fault_flag;

    // Run BIST, timed by irq
    expect_register("BIST_RESULT after reset", REG_BIST_RESULT, 32'h0);
    spi_write(REG_IRQ_ENABLE, 32'h2);
    irq_rise_cycle = 0;
    fork
      begin
        @(posedge irq);
        irq_rise_cycle = core_cycle;
      end
    join_none
    spi_command(CMD_BIST_START);
    start = spi_write_cycle;
    read_status(status);
    check(status[BIST_BUSY], $sformatf("BIST_BUSY clear after BIST_START, STATUS 0x%08x", status));
    spi_read(REG_BIST_RESULT, value);
    check(value[BIST_RESULT_BUSY] && !value[BIST_RESULT_FINISHED],
          $sformatf("BIST_RESULT 0x%08x while BIST runs", value));
    spi_write(REG_CONFIG, 32'h00FF_0010);
    spi_command(CMD_START);
    read_status(status);
    check(!status[RUNNING] && status[COMMAND_REFUSED], $sformatf("START during BIST, STATUS 0x%08x", status));
    do begin
      spi_read(REG_BIST_RESULT, value);
    end while (value[BIST_RESULT_BUSY] && core_cycle - start < 20000);
    note($sformatf("BIST finished within %0d core cycles", core_cycle - start));
    check_equal("BIST_RESULT", value, (32'd1 << BIST_RESULT_FINISHED) | (32'd1 << BIST_RESULT_PASSED));
    #((STATUS_LOAD_CYCLES + 2) * LOAD_PERIOD);
    check(irq === 1'b1, "irq low after BIST finished with its interrupt enabled");

    // Check BIST length
    length = irq_rise_cycle - start;
    note($sformatf("BIST took %0d core cycles from BIST_START to irq", length));
    check(length >= 5120 && length <= 5720 + ACCESS_CYCLES, $sformatf("BIST took %0d core cycles", length));
    read_status(status);
    check(status[IRQ] && !status[BIST_BUSY], $sformatf("STATUS 0x%08x after BIST", status));
    clear_irq("bist");
    expect_register("BIST_RESULT after CLEAR_IRQ", REG_BIST_RESULT,
                    (32'd1 << BIST_RESULT_FINISHED) | (32'd1 << BIST_RESULT_PASSED));

    // Check banks cleared by BIST
    for (int bank = 0; bank < 8; bank++) begin
      read_constraint(bank, 0, value);
      check_equal($sformatf("constraint %0d/0 after BIST", bank), value, 32'h0);
      read_constraint(bank, 255, value);
      check_equal($sformatf("constraint %0d/255 after BIST", bank), value, 32'h0);
    end

    // Refuse BIST_START in a run
    load_case("collisions");
    apply_case_registers("collisions");
    start_run();
    spi_command(CMD_BIST_START);
    read_status(status);
    check(status[COMMAND_REFUSED] && !status[BIST_BUSY], $sformatf("BIST_START during a run, STATUS 0x%08x", status));
    wait_done(100000, finished);
    check_case_expects("collisions");

    // Run BIST again with the stuck bit of +membership_fault
    if (!$value$plusargs("membership_fault=%s", fault_name)) begin
      fail("no +membership_fault=NAME[k] for the faulty BIST pass");
      return;
    end
    open = 0;
    while (open < fault_name.len() && fault_name[open] != "[") open++;
    fault_flag = fault_name.substr(open + 1, fault_name.len() - 1).atoi();
    if (open >= fault_name.len() || fault_flag > 2) begin
      fail({"+membership_fault=", fault_name, " names no membership SRAM M0 to M2"});
      return;
    end
    note($sformatf("BIST with a stuck bit in %s, flag %0d expected", fault_name, fault_flag));
    spi_command(CMD_CLEAR_IRQ);
    spi_write(REG_IRQ_ENABLE, 32'h2);
    spi_command(CMD_BIST_START);
    start = spi_write_cycle;
    do begin
      spi_read(REG_BIST_RESULT, value);
    end while (value[BIST_RESULT_BUSY] && core_cycle - start < 20000);
    note($sformatf("faulty BIST finished within %0d core cycles", core_cycle - start));
    check_equal("BIST_RESULT with a faulty membership SRAM", value,
                (32'd1 << BIST_RESULT_FINISHED) | (32'd1 << fault_flag));
    #((STATUS_LOAD_CYCLES + 2) * LOAD_PERIOD);
    check(irq === 1'b1, "irq low after the faulty BIST finished");
    clear_irq("bist");
    expect_register("BIST_RESULT after CLEAR_IRQ", REG_BIST_RESULT,
                    (32'd1 << BIST_RESULT_FINISHED) | (32'd1 << fault_flag));

    // Sweep a stuck bit through the 16 compare groups of every membership SRAM
    // Each pass faults one group in all three memories, so a group comparator
    // that misses its fault leaves its memory's flag clear in that pass.
    for (int group = 0; group < 16; group++) begin
      spi_command(CMD_BIST_START);
      start = spi_write_cycle;
      do begin
        spi_read(REG_BIST_RESULT, value);
      end while (value[BIST_RESULT_BUSY] && core_cycle - start < 20000);
      check_equal($sformatf("BIST_RESULT with group %0d faulted", group), value,
                  (32'd1 << BIST_RESULT_FINISHED) | 32'h7);
    end
    note("group sweep of 16 BIST passes done");
  endtask

  // ------------------------------------------------------------------
  // Soft reset against the load port

  localparam int SWEEP_PASSES = 40;
  localparam real SWEEP_STEP = 0.5;
  localparam int STREAM_BANK = 6;
  localparam int STREAM_PACKETS = 10;
  localparam int STREAM_UNITS = 16;
  localparam int RESTART_BANK = 5;

  function automatic real phase_of(input real time_ns, input real first_edge, input real period);
    real since;
    since = time_ns - first_edge;
    return since - period * $floor(since / period);
  endfunction

  function automatic real load_rise_after(input real time_ns, input int count);
    real edges;
    edges = $floor((time_ns - LOAD_START - LOAD_PERIOD / 2.0) / LOAD_PERIOD) + real'(count);
    return LOAD_START + LOAD_PERIOD / 2.0 + LOAD_PERIOD * edges;
  endfunction

  function automatic logic [31:0] stream_word(input int pass, input int unit);
    return {8'(pass + 1), 8'hA5, 16'(unit)};
  endfunction

  function automatic logic [31:0] restart_word(input int pass, input int unit);
    return {8'(pass + 1), 8'h5B, 16'(unit)};
  endfunction

  // Pick a 40th edge time at a load phase and near a core phase
  function automatic real sweep_edge_time(input real earliest, input real load_offset, input real core_target);
    real best_time;
    real best_error;
    real candidate;
    real error;
    best_time = 0.0;
    best_error = 1.0e9;
    for (int step = 0; step < 400; step++) begin
      candidate = load_rise_after(earliest, 1 + step) + load_offset;
      error = phase_of(candidate - core_target, core_period / 2.0, core_period);
      if (error > core_period / 2.0) error = core_period - error;
      if (error < best_error) begin
        best_error = error;
        best_time = candidate;
      end
      if (error <= 0.25) break;
    end
    return best_time;
  endfunction

  // Wait until the controller has used its overrun after seeing load_ready low
  task automatic wait_load_stalled(input realtime limit, output bit stalled);
    stalled = 1'b0;
    while ($realtime < limit) begin
      @(negedge load_clk);
      #(LOAD_MAX_DELAY + 0.5);
      if (load_limited && load_allowance == 0 && !load_active) begin
        stalled = 1'b1;
        return;
      end
    end
  endtask

  // Log every load_ready edge of a sweep pass
  typedef struct {
    realtime edge_time;
    logic    level;
  } ready_edge_t;

  ready_edge_t ready_edges[$];
  bit          ready_log = 1'b0;
  realtime     ready_edge_time = 0.0;

  // Copy the time first, because Verilator truncates $realtime inside an assignment pattern
  always @(load_ready) begin
    ready_edge_time = $realtime;
    if (ready_log) ready_edges.push_back('{ready_edge_time, load_ready});
  end

  // Check that load_ready is high up to the 40th edge, falls exactly once within the stop window
  // and next changes when it rises at the end of the sequence. The fall and rise times come from
  // this log, not from ready_fell_at, which Verilator can also update while load_ready stays low.
  task automatic check_ready_edges(input int pass, input realtime edge40, output realtime fell,
                                   output realtime rose, output int window_edges);
    int early_edges;
    int late_edges;
    string edges;
    early_edges = 0;
    late_edges = 0;
    window_edges = 0;
    fell = 0.0;
    rose = 0.0;
    edges = "";
    foreach (ready_edges[i]) begin
      if (ready_edges[i].edge_time <= edge40) begin
        early_edges++;
      end else if (ready_edges[i].edge_time <= edge40 + SOFT_RESET_STOP + 0.01) begin
        window_edges++;
        if (ready_edges[i].level === 1'b0 && fell == 0.0) fell = ready_edges[i].edge_time;
        edges = {edges, $sformatf(" %s at %0.1f ns", ready_edges[i].level === 1'b0 ? "fall" : "rise",
                                  ready_edges[i].edge_time - edge40)};
      end else begin
        late_edges++;
        if (ready_edges[i].level === 1'b1 && rose == 0.0) rose = ready_edges[i].edge_time;
      end
    end
    check(early_edges == 0,
          $sformatf("sweep pass %0d: %0d load_ready edges while the stream ran before the 40th edge",
          pass, early_edges));
    check(window_edges == 1 && fell > 0.0,
          $sformatf("sweep pass %0d: load_ready edges within %0.0f ns of the 40th edge:%s", pass, SOFT_RESET_STOP,
                    window_edges == 0 ? " none" : edges));
    check(late_edges == 1 && rose > 0.0,
          $sformatf("sweep pass %0d: %0d load_ready edges between the stop window and the end of the sequence",
                    pass, late_edges));
    if (fell == 0.0) fell = edge40 + SOFT_RESET_STOP;
    if (rose == 0.0) rose = $realtime;
  endtask

  // One SOFT_RESET against a full load stream
  task automatic soft_reset_sweep_pass(input int pass);
    int stream_role[$];
    int count;
    int after_fall;
    int units_checked;
    real load_offset;
    real core_target;
    real edge_time;
    realtime edge40;
    realtime fell;
    realtime rose;
    bit stalled;
    logic [31:0] value;
    logic [31:0] status;
    int restart_index;
    int first_restart;
    int window_edges;
    realtime last_before_fall;

    // Place the 40th edge of the frame
    load_offset = SWEEP_STEP * pass;
    core_target = core_period * (real'(pass) * 0.381966 - $floor(real'(pass) * 0.381966));
    edge_time = sweep_edge_time((spi_free_at > $realtime ? spi_free_at : $realtime) + 1700.0, load_offset,
                                core_target);
    #(edge_time - 1580.0 - $realtime);

    // Queue the stream as the frame starts, with the role of each word. Its 330 words last
    // 6.6 us, so load_valid is still high when load_ready falls 1.8 us later at the latest.
    port_words.delete();
    port_log = 1'b1;
    ready_edges.delete();
    ready_log = 1'b1;
    for (int packet = 0; packet < STREAM_PACKETS; packet++) begin
      load_word(16'h2000 | 16'(STREAM_BANK << 8) | 16'((packet * STREAM_UNITS) % 256));
      stream_role.push_back(-1);
      for (int unit = packet * STREAM_UNITS; unit < (packet + 1) * STREAM_UNITS; unit++) begin
        load_word(stream_word(pass, unit)[15:0]);
        load_word(stream_word(pass, unit)[31:16], unit == (packet + 1) * STREAM_UNITS - 1);
        stream_role.push_back(2 * unit);
        stream_role.push_back(2 * unit + 1);
      end
    end
    spi_command(CMD_SOFT_RESET);
    edge40 = spi_write_time;
    check(edge40 > edge_time - 0.01 && edge40 < edge_time + 0.01,
          $sformatf("sweep pass %0d: 40th edge at %0.3f ns, wanted %0.3f ns", pass, edge40, edge_time));

    // Check that the port stops within 200 ns
    #(edge40 + SOFT_RESET_STOP + 0.01 - $realtime);
    check(load_ready === 1'b0,
          $sformatf("sweep pass %0d: load_ready high %0.0f ns after the 40th edge of SOFT_RESET", pass,
                    SOFT_RESET_STOP));

    // Restart the packet once the overrun is sent
    wait_load_stalled(edge40 + 2.0 * SOFT_RESET_END, stalled);
    check(stalled, $sformatf("sweep pass %0d: load controller never stalled", pass));
    load_flush();
    restart_index = (2 * pass) % 256;
    load_word(16'h2000 | 16'(RESTART_BANK << 8) | 16'(restart_index));
    for (int unit = 0; unit < 2; unit++) begin
      load_word(restart_word(pass, unit)[15:0]);
      load_word(restart_word(pass, unit)[31:16], unit == 1);
    end

    // Check the end of the sequence
    while (load_ready !== 1'b1 && $realtime < edge40 + 2.0 * SOFT_RESET_END) @(posedge load_clk);
    ready_log = 1'b0;
    check_ready_edges(pass, edge40, fell, rose, window_edges);
    check(load_ready === 1'b1 && rose <= edge40 + SOFT_RESET_END + LOAD_PERIOD,
          $sformatf("sweep pass %0d: load_ready rose %0.1f ns after the 40th edge", pass, rose - edge40));
    check(rose - fell >= SOFT_RESET_CYCLES * core_period,
          $sformatf("sweep pass %0d: load_ready low for only %0.1f ns", pass, rose - fell));
    check(rose - fell > (SOFT_RESET_LOAD_CYCLES - 0.5) * LOAD_PERIOD,
          $sformatf("sweep pass %0d: load_ready low for %0.1f ns, under the %0d load_clk cycles of the sequence",
                    pass, rose - fell, SOFT_RESET_LOAD_CYCLES));
    wait_load_sent();
    port_log = 1'b0;

    // Find the words sent after the fall
    count = port_words.size();
    check(count >= 5 && count - 5 <= stream_role.size(),
          $sformatf("sweep pass %0d: %0d words seen at the port", pass, count));
    if (count < 5) return;
    first_restart = count - 5;
    check(port_words[first_restart].word == (16'h2000 | 16'(RESTART_BANK << 8) | 16'(restart_index))
          && port_words[first_restart].rise_time - rose <= 2.0 * LOAD_PERIOD + 0.01,
          $sformatf("sweep pass %0d: restart packet not sent in the cycle after load_ready rose", pass));
    after_fall = 0;
    units_checked = 0;
    last_before_fall = 0.0;
    for (int word = 0; word < first_restart; word++) begin
      if (port_words[word].rise_time <= fell) begin
        last_before_fall = port_words[word].rise_time;
        continue;
      end
      after_fall++;
      if (stream_role[word] >= 0 && stream_role[word] % 2 == 1) begin
        int unit;
        unit = stream_role[word] / 2;
        read_constraint(STREAM_BANK, unit % 256, value);
        check(value !== stream_word(pass, unit),
              $sformatf("sweep pass %0d: constraint %0d/%0d written from a word sent %0.1f ns after load_ready fell",
                        pass, STREAM_BANK, unit % 256, port_words[word].rise_time - fell));
        units_checked++;
      end
    end

    check(fell - last_before_fall <= LOAD_PERIOD + 0.01 && units_checked > 0,
          $sformatf("sweep pass %0d: stream not running across the fall of load_ready (last word %0.1f ns before it, %0d constraint words to judge)",
                    pass, fell - last_before_fall, units_checked));

    // Read back the restart packet
    wait_loader_idle();
    for (int unit = 0; unit < 2; unit++) begin
      read_constraint(RESTART_BANK, restart_index + unit, value);
      check_equal($sformatf("sweep pass %0d restart constraint %0d/%0d", pass, RESTART_BANK, restart_index + unit),
                  value, restart_word(pass, unit));
    end
    read_status(status);
    check_equal($sformatf("sweep pass %0d STATUS after the restart packet", pass), status, STATUS_IDLE);
    note($sformatf("sweep pass %0d: edge at load phase %0.1f ns, core phase %0.2f ns, load_ready fell %0.1f ns and rose %0.1f ns after it, %0d load_ready edges in the stop window, %0d stream words before the fall, %0d after, %0d constraint words checked",
                   pass, phase_of(edge40, LOAD_START + LOAD_PERIOD / 2.0, LOAD_PERIOD),
                   phase_of(edge40, core_period / 2.0, core_period), fell - edge40, rose - edge40,
                   window_edges, first_restart - after_fall, after_fall, units_checked));
  endtask

  // ------------------------------------------------------------------
  // Packets held in the FIFO across a soft reset

  localparam int HELD_VARIABLES = 32;
  localparam logic [31:0] HELD_CONFIG = 32'h00FF_0000 | 32'(HELD_VARIABLES);
  localparam logic [31:0] HELD_KNEE = 32'd800;
  localparam logic [31:0] HELD_SCHEDULE = (32'd200 << 21) | (32'd1 << 16) | 32'd100;
  localparam real HELD_BIST_DELAY = 2000.0;
  localparam real HELD_RUN_DELAY = 3000.0;
  localparam real HELD_PACKET_DELAY = 20.0;
  localparam real HELD_RESET_WAIT = 2000.0;
  localparam int DRAIN_SWEEPS = 9;
  localparam int DRAIN_CANDIDATES = DRAIN_SWEEPS * HELD_VARIABLES;
  localparam logic [31:0] DRAIN_SCHEDULE = (32'(DRAIN_SWEEPS) << 21) | (32'd1 << 16) | 32'd100;
  localparam int DRAIN_HALT_CYCLES = 200;
  localparam int DRAIN_TARGET = 2;
  localparam real WRITE_EDGE_DELAY = SPI_HALF + 39 * 2 * SPI_HALF;

  realtime done_rose_at = 0.0;

  always @(posedge done) done_rose_at = $realtime;

  // Queue a problem of 32 variables over all eight banks, with memberships on indexes 0 to 7
  task automatic queue_held_problem();
    logic [19:0] fields[8];
    logic [63:0] memories[3];
    logic [15:0] cost;
    logic [31:0] words[$];

    load_word(16'h1000);
    for (int variable = 0; variable < HELD_VARIABLES; variable++) begin
      foreach (fields[bank]) fields[bank] = {12'($urandom_range(1, 4095)), 8'($urandom % 8)};
      cost = 16'($urandom_range(0, 4000) - 2000);
      memories[0] = {4'd0, fields[2], fields[1], fields[0]};
      memories[1] = {8'd0, cost, fields[4], fields[3]};
      memories[2] = {4'd0, fields[7], fields[6], fields[5]};
      foreach (memories[memory])
        for (int part = 0; part < 4; part++)
          load_word(memories[memory][16 * part +: 16], variable == HELD_VARIABLES - 1 && memory == 2 && part == 3);
    end

    for (int bank = 0; bank < 8; bank++) begin
      words.delete();
      for (int index = 0; index < 8; index++)
        words.push_back({24'($urandom_range(0, 12000) - 6000), 8'($urandom_range(1, 255))});
      load_constraint_packet(bank, 0, words);
    end

    load_word(16'h3000);
    load_word(16'($urandom));
    load_word(16'($urandom), 1'b1);
  endtask

  // Reset the chip and wait until the controller has seen load_ready high. A reset that lands in the
  // last 0.5 ns before a load_clk edge lets the controller see load_ready high once more and grant
  // itself the overrun at the next edge, which it would then spend on the first words queued while
  // load_ready is still low.
  task automatic held_chip_reset();
    chip_reset();
    for (int cycle = 0; load_limited && cycle < 20; cycle++) @(posedge load_clk);
    check(!load_limited, "load_ready not seen high within 20 load_clk cycles of rst_n");
  endtask

  // Take the time and period of the core clock at its next rising edge. The period comes from the
  // edge count since time zero, because each half period is rounded to the 1 ps precision and the
  // clock drifts from core_period by about 1 ns in 1,000 cycles.
  task automatic core_edge_now(output realtime edge_time, output real period);
    @(posedge core_clk);
    edge_time = $realtime;
    #0.1;
    period = 2.0 * edge_time / real'(2 * core_cycle - 1);
  endtask

  // Open the next frame so that its 40th edge falls at the given time
  task automatic place_write_edge(input string what, input realtime edge_time);
    check($realtime <= edge_time - WRITE_EDGE_DELAY && spi_free_at <= edge_time - WRITE_EDGE_DELAY,
          $sformatf("%s: no room for a 40th edge at %0.3f ns", what, edge_time));
    spi_free_at = edge_time - WRITE_EDGE_DELAY;
  endtask

  task automatic write_held_registers();
    spi_write(REG_CONFIG, HELD_CONFIG);
    spi_write(REG_KNEE, HELD_KNEE);
    spi_write(REG_SCHEDULE, HELD_SCHEDULE);
  endtask

  // Start the run and release the paused load queue 20 ns after the 40th edge of START, so that
  // the first words meet an empty FIFO at START. The words of after_fall are queued once the
  // controller sees load_ready low, so that they use what is left of its overrun.
  task automatic start_with_held_words(input string what, input logic [16:0] after_fall[$]);
    realtime fell;
    int before_fall;

    port_words.delete();
    port_log = 1'b1;
    ready_edges.delete();
    ready_log = 1'b1;
    fork
      begin
        @(spi_write_edge);
        #(HELD_PACKET_DELAY);
        load_paused = 1'b0;
      end
    join_none
    spi_command(CMD_START);
    while (!load_limited && $realtime < spi_write_time + HELD_RUN_DELAY) @(posedge load_clk);
    foreach (after_fall[i]) load_queue.push_back({2'd0, after_fall[i]});

    // Wait until the controller stalls
    do begin
      @(negedge load_clk);
      #(LOAD_MAX_DELAY + 0.5);
    end while (!(load_limited && !load_active && (load_allowance == 0 || load_queue.size() == 0))
               && $realtime < spi_write_time + HELD_RUN_DELAY);
    port_log = 1'b0;
    ready_log = 1'b0;

    // Report the fall against the words taken
    fell = 0.0;
    foreach (ready_edges[i])
      if (ready_edges[i].level === 1'b0 && fell == 0.0) fell = ready_edges[i].edge_time;
    check(fell > 0.0, $sformatf("%s: load_ready did not fall after START", what));
    before_fall = 0;
    foreach (port_words[i]) if (port_words[i].rise_time < fell) before_fall++;
    note($sformatf("%s: load_ready fell %0.1f ns after the 40th edge of START, %0d words taken before it and %0d after, %0d left queued",
                   what, fell - spi_write_time, before_fall, port_words.size() - before_fall, load_queue.size()));
  endtask

  // Check the value of a constraint and STATUS once the sequence has ended
  task automatic check_after_held_reset(input string what, input realtime edge40, input int bank, input int index,
                                        input logic [31:0] wanted);
    logic [31:0] value;
    logic [31:0] status;

    if ($realtime < edge40 + HELD_RESET_WAIT) #(edge40 + HELD_RESET_WAIT - $realtime);
    read_constraint(bank, index, value);
    check_equal($sformatf("%s: constraint %0d/%0d after SOFT_RESET", what, bank, index), value, wanted);
    read_status(status);
    note($sformatf("%s: constraint %0d/%0d 0x%08x, STATUS 0x%08x after SOFT_RESET", what, bank, index, value, status));
    check_equal({what, ": STATUS after SOFT_RESET"}, status, STATUS_IDLE);
  endtask

  // Complete packet behind BIST
  task automatic held_packet_behind_bist();
    logic [31:0] words[$];
    logic [31:0] status;
    realtime edge40;
    realtime sent_from;

    note("packet held behind BIST");
    held_chip_reset();
    words = '{32'h3333_0000};
    load_constraint_packet(0, 201, words);
    wait_load_sent();
    wait_loader_idle();

    // Send the packet 2 us into BIST
    spi_command(CMD_BIST_START);
    #(spi_write_time + HELD_BIST_DELAY - $realtime);
    port_words.delete();
    port_log = 1'b1;
    sent_from = $realtime;
    words = '{32'hABCD_0002};
    load_constraint_packet(0, 201, words);
    wait_load_sent();
    port_log = 1'b0;
    check(port_words.size() == 3 && port_words[2].last === 1'b1
          && port_words[2].rise_time - port_words[0].rise_time < 2.5 * LOAD_PERIOD,
          $sformatf("packet behind BIST: %0d words taken, not three in consecutive cycles", port_words.size()));
    check(load_ready === 1'b1 && ready_fell_at < sent_from, "packet behind BIST: load_ready fell during the packet");

    // Reset with the packet in the FIFO
    read_status(status);
    check_equal("packet behind BIST: STATUS before SOFT_RESET", status,
                (32'd1 << BIST_BUSY) | (32'd1 << LOADER_BUSY));
    spi_command(CMD_SOFT_RESET);
    edge40 = spi_write_time;
    load_hold_for_soft_reset();
    check_after_held_reset("packet behind BIST", edge40, 0, 201, 32'hABCD_0002);
  endtask

  // Complete packet behind a run
  task automatic held_packet_behind_run();
    logic [31:0] words[$];
    logic [31:0] status;
    realtime edge40;

    note("packet held behind a run");
    held_chip_reset();
    queue_held_problem();
    words = '{32'h4444_0000};
    load_constraint_packet(0, 150, words);
    note($sformatf("loading the held-packet problem, %0d words", load_queue.size()));
    wait_load_sent();
    wait_loader_idle();
    write_held_registers();

    // Start with the packet behind START
    load_paused = 1'b1;
    words = '{32'hABCD_0003};
    load_constraint_packet(0, 150, words);
    start_with_held_words("packet behind a run", '{});
    edge40 = spi_write_time;
    check(load_queue.size() == 0 && port_words.size() == 3 && port_words[2].last === 1'b1,
          $sformatf("packet behind a run: %0d words taken, %0d left queued", port_words.size(), load_queue.size()));

    // Reset in mid-run
    #(edge40 + HELD_RUN_DELAY - $realtime);
    read_status(status);
    check_equal("packet behind a run: STATUS before SOFT_RESET", status, (32'd1 << RUNNING) | (32'd1 << LOADER_BUSY));
    spi_command(CMD_SOFT_RESET);
    edge40 = spi_write_time;
    load_hold_for_soft_reset();
    check(done === 1'b0, "packet behind a run: done high after SOFT_RESET");
    check_after_held_reset("packet behind a run", edge40, 0, 150, 32'hABCD_0003);
  endtask

  // Complete packet and a cut one behind a run
  task automatic cut_packet_behind_run();
    logic [31:0] words[$];
    logic [31:0] status;
    logic [31:0] value;
    realtime edge40;
    int second_taken;

    note("complete and cut packets held behind a run");
    words = '{32'h5555_0000, 32'h6666_0000};
    load_constraint_packet(0, 151, words);
    wait_load_sent();
    wait_loader_idle();
    write_held_registers();

    // Start with the complete packet behind START and the cut one after the fall of load_ready
    load_paused = 1'b1;
    words = '{32'hABCD_0005};
    load_constraint_packet(0, 151, words);
    start_with_held_words("cut packet behind a run", '{17'h02098, 17'h00006, 17'h1ABCD});
    edge40 = spi_write_time;
    second_taken = port_words.size() - 3;
    note($sformatf("cut packet behind a run: %0d words of the second packet taken", second_taken));
    check(second_taken == 1 || second_taken == 2,
          $sformatf("cut packet behind a run: %0d words of the second packet taken, not a cut packet", second_taken));

    // Reset in mid-run
    #(edge40 + HELD_RUN_DELAY - $realtime);
    read_status(status);
    check_equal("cut packet behind a run: STATUS before SOFT_RESET", status,
                (32'd1 << RUNNING) | (32'd1 << LOADER_BUSY));
    spi_command(CMD_SOFT_RESET);
    edge40 = spi_write_time;
    load_hold_for_soft_reset();
    check_after_held_reset("complete packet before a cut one", edge40, 0, 151, 32'hABCD_0005);
    read_constraint(0, 152, value);
    check_equal("cut packet behind a run: constraint 0/152 after SOFT_RESET", value, 32'h6666_0000);

    // Restart the cut packet
    words = '{32'hABCD_0006};
    load_constraint_packet(0, 152, words);
    wait_load_sent();
    wait_loader_idle();
    read_constraint(0, 152, value);
    check_equal("cut packet behind a run: constraint 0/152 after the restart", value, 32'hABCD_0006);
    expect_status("cut packet behind a run: after the restart", STATUS_IDLE);
  endtask

  // Pick the first 40th edge that the SPI port is free for, half a core period after a rising edge
  // to keep the request synchronizer away from its sampling edge
  task automatic first_start_edge(output realtime edge_time, output real period);
    realtime reference;
    core_edge_now(reference, period);
    edge_time = reference + ($ceil((spi_free_at + WRITE_EDGE_DELAY - reference) / period) + 0.5) * period;
  endtask

  // Run the drain problem and HALT it the given number of core cycles after START
  task automatic candidates_at_halt(input int halt_cycles, output logic [31:0] candidates);
    realtime start_edge;
    real period;
    bit finished;

    first_start_edge(start_edge, period);
    place_write_edge("drain calibration START", start_edge);
    start_run();
    place_write_edge("drain calibration HALT", start_edge + halt_cycles * period);
    spi_command(CMD_HALT);
    wait_done(20000, finished);
    spi_read(REG_CANDIDATES, candidates);
    note($sformatf("packet behind the drain: %0d candidates for a HALT %0d cycles after START", candidates, halt_cycles));
  endtask

  // Complete packet behind the drain at the end of the schedule. A HALT at a known distance from
  // START counts the candidates issued by then, which places the soft reset two core cycles after
  // the last candidate. A second HALT at that distance must find every candidate issued, and done
  // must stay low through the soft reset, so the reset is seen to meet the drain.
  task automatic held_packet_behind_drain();
    logic [31:0] words[$];
    logic [31:0] candidates;
    realtime start_edge;
    realtime edge40;
    real period;
    int reset_cycles;

    note("packet held behind the drain at the end of the schedule");
    words = '{32'h7777_0000};
    load_constraint_packet(0, 153, words);
    wait_load_sent();
    wait_loader_idle();
    spi_write(REG_CONFIG, HELD_CONFIG);
    spi_write(REG_KNEE, HELD_KNEE);
    spi_write(REG_SCHEDULE, DRAIN_SCHEDULE);

    // Place the soft reset after the last candidate
    candidates_at_halt(DRAIN_HALT_CYCLES, candidates);
    check(candidates > 0 && candidates < DRAIN_CANDIDATES,
          $sformatf("packet behind the drain: %0d candidates, not fewer than the %0d of the schedule",
                    candidates, DRAIN_CANDIDATES));
    reset_cycles = DRAIN_HALT_CYCLES + DRAIN_CANDIDATES - int'(candidates) + DRAIN_TARGET;
    candidates_at_halt(reset_cycles, candidates);
    check_equal("packet behind the drain: CANDIDATES for a HALT at the SOFT_RESET time", candidates,
                DRAIN_CANDIDATES);

    // Start with the packet behind START
    first_start_edge(start_edge, period);
    place_write_edge("drain START", start_edge);
    load_paused = 1'b1;
    words = '{32'hABCD_0007};
    load_constraint_packet(0, 153, words);
    start_with_held_words("packet behind the drain", '{});
    check(load_queue.size() == 0 && port_words.size() == 3 && port_words[2].last === 1'b1,
          $sformatf("packet behind the drain: %0d words taken, %0d left queued", port_words.size(), load_queue.size()));

    // Reset in the drain
    place_write_edge("drain SOFT_RESET", start_edge + reset_cycles * period);
    spi_command(CMD_SOFT_RESET);
    edge40 = spi_write_time;
    note($sformatf("packet behind the drain: SOFT_RESET %0d cycles after START", reset_cycles));
    load_hold_for_soft_reset();
    check_after_held_reset("packet behind the drain", edge40, 0, 153, 32'hABCD_0007);
    check(done === 1'b0 && done_rose_at < start_edge,
          $sformatf("packet behind the drain: done rose %0.1f ns after the 40th edge of SOFT_RESET", done_rose_at - edge40));
  endtask

  // SPI frames that meet a soft reset
  task automatic test_soft_reset();
    logic [31:0] value;
    logic [31:0] status;
    realtime edge40;
    realtime command_end;

    // Sweep the 40th edge over a load period
    for (int pass = 0; pass < SWEEP_PASSES; pass++) soft_reset_sweep_pass(pass);

    // Read and write inside the reset. The command byte of the read and the whole write run at
    // 1 GHz, because at 25 MHz no request can reach the core before it is released.
    expect_register("SEED before the dropped write", REG_SEED, 32'h0);
    spi_cs_delay = 0.1;
    spi_command(CMD_SOFT_RESET);
    edge40 = spi_write_time;
    spi_free_at = spi_frame_end + FRAME_GAP;
    spi_fast_edges = 8;
    spi_read(REG_ID, value);
    note($sformatf("read request %0.1f ns after the 40th edge of SOFT_RESET", spi_request_time - edge40));
    check_equal("ID read inside a soft reset", value, 32'h0);
    spi_free_at = spi_frame_end + SOFT_RESET_GAP;
    expect_status("after a read inside a soft reset", STATUS_IDLE | (32'd1 << ACCESS_DROPPED));

    spi_command(CMD_SOFT_RESET);
    edge40 = spi_write_time;
    spi_free_at = spi_frame_end + FRAME_GAP;
    spi_fast_edges = 40;
    spi_write(REG_SEED, 32'h5EED_0BAD);
    note($sformatf("write request %0.1f ns after the 40th edge of SOFT_RESET", spi_request_time - edge40));
    spi_fast_edges = 0;
    spi_free_at = spi_frame_end + SOFT_RESET_GAP;
    expect_register("SEED after a write inside a soft reset", REG_SEED, 32'h0);
    expect_status("after a write inside a soft reset", STATUS_IDLE | (32'd1 << ACCESS_DROPPED));

    // Keep ACCESS_DROPPED through a soft reset, then take the first frames allowed
    spi_command(CMD_SOFT_RESET);
    command_end = spi_frame_end;
    spi_read(REG_ID, value);
    check(spi_frame_start - command_end < SOFT_RESET_GAP + 0.01, "read after SOFT_RESET is late");
    check_equal("ID in the first frame after SOFT_RESET", value, CHIP_ID);
    spi_command(CMD_SOFT_RESET);
    command_end = spi_frame_end;
    spi_write(REG_SEED, 32'h1234_5678);
    check(spi_frame_start - command_end < SOFT_RESET_GAP + 0.01, "write after SOFT_RESET is late");
    expect_register("SEED written in the first frame after SOFT_RESET", REG_SEED, 32'h1234_5678);
    expect_status("after two more soft resets", STATUS_IDLE | (32'd1 << ACCESS_DROPPED));
    spi_command(CMD_CLEAR_IRQ);
    expect_status("after CLEAR_IRQ", STATUS_IDLE);
    expect_register("SEED after CLEAR_IRQ", REG_SEED, 32'h1234_5678);

    // At 25 MHz, a write sent 100 ns after the frame arrives after the sequence has ended
    spi_command(CMD_SOFT_RESET);
    spi_free_at = spi_frame_end + FRAME_GAP;
    spi_write(REG_SEED, 32'h0000_5EED);
    spi_free_at = spi_frame_end + SOFT_RESET_GAP;
    expect_register("SEED written 100 ns after SOFT_RESET at 25 MHz", REG_SEED, 32'h0000_5EED);

    // A read sent 100 ns after the frame is either performed or dropped and flagged
    spi_command(CMD_SOFT_RESET);
    edge40 = spi_write_time;
    spi_free_at = spi_frame_end + FRAME_GAP;
    spi_read(REG_ID, value);
    spi_free_at = spi_frame_end + SOFT_RESET_GAP;
    read_status(status);
    note($sformatf("read 100 ns after SOFT_RESET at 25 MHz, request %0.1f ns after the 40th edge: ID 0x%08x, STATUS 0x%08x",
                   spi_request_time - edge40, value, status));
    check((value == CHIP_ID && status == STATUS_IDLE) || (value == 32'h0 && status == (STATUS_IDLE | 32'd1 << ACCESS_DROPPED)),
          $sformatf("read 100 ns after SOFT_RESET returned 0x%08x with STATUS 0x%08x", value, status));
    spi_cs_delay = 5.0;
    spi_command(CMD_CLEAR_IRQ);
    expect_status("at the end", STATUS_IDLE);

    // Soft reset with every interrupt enabled and a packet error pending
    spi_write(REG_IRQ_ENABLE, 32'h7);
    expect_register("IRQ_ENABLE written 7 before SOFT_RESET", REG_IRQ_ENABLE, 32'h7);
    packet_error_irq("header with load_last before SOFT_RESET", 16'h2000 | 16'd252, 0, 1'b1, STATUS_IDLE);
    spi_command(CMD_SOFT_RESET);
    edge40 = spi_write_time;
    check_irq_since("SOFT_RESET with a packet error pending", edge40, edge40 + SOFT_RESET_END, 1'b0);
    expect_register("IRQ_ENABLE after SOFT_RESET with 7 written", REG_IRQ_ENABLE, 32'h0);
    expect_status("after SOFT_RESET with a packet error pending", STATUS_IDLE);
    spi_write(REG_IRQ_ENABLE, 32'h4);
    check_irq_after_write("IRQ_ENABLE 4 after SOFT_RESET", 1'b0);
    check_irq_since("SOFT_RESET with a packet error pending, at the end", edge40, $realtime, 1'b0);

    // Packets held in the FIFO
    held_packet_behind_bist();
    held_packet_behind_run();
    cut_packet_behind_run();
    held_packet_behind_drain();
  endtask

  // ------------------------------------------------------------------
  // Random start state

  task automatic test_random_start();
    logic [31:0] value;
    realtime released;
    bit finished;
    bit stalled;
    int count;

    // Check load_ready against the release of rst_n
    released = rst_release_time;
    while (load_ready !== 1'b1 && $realtime < released + 10 * LOAD_PERIOD + 1.0) @(posedge load_clk);
    note($sformatf("load_ready rose %0.1f ns after rst_n", ready_rose_at - released));
    check(load_ready === 1'b1 && ready_rose_at > released && ready_rose_at <= released + 10 * LOAD_PERIOD,
          $sformatf("load_ready rose %0.1f ns after rst_n from a random start", ready_rose_at - released));
    check(ready_rose_at >= load_rise_after(released, 2) - 0.01,
          $sformatf("load_ready rose %0.1f ns after rst_n, before a synchronizer can release the load domain",
                    ready_rose_at - released));

    // Check every reset value
    expect_status("from a random start", STATUS_IDLE);
    check(spi_frame_start - released < FIRST_FRAME_DELAY + 1.0, "first frame after rst_n is late");
    expect_register("ID from a random start", REG_ID, CHIP_ID);
    expect_register("CONFIG from a random start", REG_CONFIG, 32'h0);
    expect_register("KNEE from a random start", REG_KNEE, 32'h0);
    expect_register("SEED from a random start", REG_SEED, 32'h0);
    expect_register("IRQ_ENABLE from a random start", REG_IRQ_ENABLE, 32'h0);
    expect_register("CANDIDATES from a random start", REG_CANDIDATES, 32'h0);
    expect_register("ACCEPTS from a random start", REG_ACCEPTS, 32'h0);
    expect_register("RUN_CYCLES from a random start", REG_RUN_CYCLES, 32'h0);
    expect_register("SIGNATURE from a random start", REG_SIGNATURE, 32'h0);
    expect_register("POSITION from a random start", REG_POSITION, 32'h0);
    for (int j = 0; j < 16; j++)
      expect_register($sformatf("SCHEDULE[%0d] from a random start", j), REG_SCHEDULE + 7'(j), 32'h0);
    expect_register("STATE_POINTER from a random start", REG_STATE_POINTER, 32'h0);
    expect_register("CONSTRAINT_POINTER from a random start", REG_CONSTRAINT_POINTER, 32'h0);
    expect_register("BIST_RESULT from a random start", REG_BIST_RESULT, 32'h0);
    check(done === 1'b0 && irq === 1'b0 && load_ready === 1'b1,
          $sformatf("done %b, irq %b, load_ready %b from a random start", done, irq, load_ready));

    // Send valid words through rst_n and up to the second load_clk edge after its release. A
    // synchronizer of two or more stages still holds the load domain in reset at that edge, so
    // none of these words may be taken.
    rst_n = 1'b0;
    load_flush();
    load_limited = 1'b1;
    load_allowance = 0;
    load_garbage = 1'b1;
    #(RESET_LOW);
    rst_n = 1'b1;
    rst_release_time = $realtime;
    spi_free_at = $realtime + FIRST_FRAME_DELAY;
    state_pointer = -1;
    constraint_pointer = -1;
    #(load_rise_after($realtime, 2) + 1.0 - $realtime);
    load_garbage = 1'b0;
    check_load_after_reset("words sent up to the second load_clk edge after rst_n", 2);

    // Soft reset in mid-traffic
    queue_case_load("bench_smoke", count);
    while (load_words_sent < 40) @(posedge load_clk);
    spi_command(CMD_SOFT_RESET);
    wait_load_stalled(spi_write_time + 2.0 * SOFT_RESET_END, stalled);
    check(stalled, "load controller never stalled after SOFT_RESET");
    load_flush();
    check_load_after_reset("SOFT_RESET from a random start", 1);
    expect_status("after SOFT_RESET from a random start", STATUS_IDLE);
    check(done === 1'b0 && irq === 1'b0, "done or irq high after SOFT_RESET");

    // Short load and run
    run_case("bench_smoke", 20000, finished);
    if (finished) check_after_run("bench_smoke", 1'b1);
  endtask

  task automatic test_smoke();
    bit finished;
    expect_register("ID", REG_ID, CHIP_ID);
    expect_status("after reset", STATUS_IDLE);
    run_case("bench_smoke", 20000, finished);
  endtask

  // Random traffic in reset
  task automatic random_traffic(input real length);
    realtime end_time;
    logic [31:0] value;
    end_time = $realtime + length;
    load_garbage = 1'b1;
    while ($realtime < end_time - 2 * LOAD_PERIOD) spi_frame(8'($urandom), $urandom, 1 + $urandom % 48, value);
    load_garbage = 1'b0;
    #(2 * LOAD_PERIOD);
  endtask

  // ------------------------------------------------------------------
  // Main sequence

  real watchdog_time = 5.0e6;

  initial begin
    rst_n = 1'b1;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    note("start");

    fork
      begin
        #(watchdog_time);
        fail($sformatf("watchdog after %0.0f us", watchdog_time / 1000.0));
        finish_bench();
      end
    join_none

    // Give every reset net a falling edge, so that asynchronous clears act in simulation from any
    // start state. A pulse of spi_cs_n edges the SPI frame reset, and rst_n stays high until the
    // synchronizers and a pending soft reset hold have released, so that their outputs fall with it.
    spi_cs_n = 1'b0;
    #1.0;
    spi_cs_n = 1'b1;
    #((SOFT_RESET_CYCLES + 8) * core_period + 6 * LOAD_PERIOD);
    if (test_name == "resets") begin
      rst_n = 1'b0;
      random_traffic(1000.0);
      note("random traffic in reset done");
    end
    chip_reset();

    if (test_name == "workload") test_workload();
    else if (test_name == "half_load") test_half_load();
    else if (test_name == "idle") test_idle();
    else if (test_name == "collisions") test_collisions();
    else if (test_name == "extremes") test_extremes();
    else if (test_name == "two_jobs") test_two_jobs();
    else if (test_name == "halt") test_halt();
    else if (test_name == "resets") test_resets();
    else if (test_name == "load_port") test_load_port();
    else if (test_name == "spi") test_spi();
    else if (test_name == "bist") test_bist();
    else if (test_name == "smoke") test_smoke();
    else if (test_name == "soft_reset") test_soft_reset();
    else if (test_name == "random_start") test_random_start();
    else fail({"unknown test ", test_name});

    finish_bench();
  end

endmodule
