// Octans own checks bench
`timescale 1ns / 1ps

module checks_tb;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_COMMAND = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h06;
  localparam logic [6:0] REG_STATE_POINTER = 7'h20;
  localparam logic [6:0] REG_STATE_DATA = 7'h21;
  localparam logic [6:0] REG_BIST_RESULT = 7'h30;
  localparam logic [31:0] CHIP_ID = 32'h4F43_0001;
  localparam logic [31:0] CMD_SOFT_RESET = 32'h04;
  localparam logic [31:0] CMD_BIST_START = 32'h10;
  localparam int BIST_BUSY = 16;
  localparam int BIST_FINISHED = 17;
  localparam int BIST_PASSED = 18;
  localparam int STATUS_BIST_BUSY = 4;
  localparam real LOAD_PERIOD = 20.0;
  localparam real SPI_HALF = 20.0;
  localparam int SCAN_CHAINS = 4;
  localparam int SCAN_PATTERN = 256;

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
  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("core_period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    load_clk = 1'b0;
    #3.3;
    forever #(LOAD_PERIOD / 2.0) load_clk = ~load_clk;
  end

  // SPI master, mode 0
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
  // Memory BIST read over SPI

  task automatic check_bist();
    logic [31:0] value;
    logic [31:0] status;
    realtime start;
    int polls;

    chip_reset();
    spi_write(REG_COMMAND, CMD_BIST_START);
    start = $realtime;
    say("BIST_START sent");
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
  // Scan shift through every chain

  int scan_length[SCAN_CHAINS];
  int scan_invert[SCAN_CHAINS];

  task automatic check_scan();
    int longest;
    int cycles;
    int first_one[SCAN_CHAINS];
    bit pattern[SCAN_CHAINS][];
    bit seen[SCAN_CHAINS][];
    int wrong[SCAN_CHAINS];

    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), scan_length[chain])) begin
        fail($sformatf("no +scan_length_%0d", chain));
        finish_check();
      end
      if (!$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), scan_invert[chain])) scan_invert[chain] = 0;
      if (scan_length[chain] > longest) longest = scan_length[chain];
      say($sformatf("chain %0d expects %0d shift clocks", chain, scan_length[chain]));
    end

    // Hold shift mode from the start, with rst_n inactive
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 4'b0000;

    // Flush zeros, then a one followed by a random pattern
    cycles = 2 * (longest + 16) + SCAN_PATTERN;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < longest + 16) pattern[chain][cycle] = 1'b0;
        else if (cycle == longest + 16) pattern[chain][cycle] = 1'b1;
        else pattern[chain][cycle] = 1'($urandom);
      end
      first_one[chain] = -1;
      wrong[chain] = 0;
    end

    // Drive scan_in 5 ns after each rising edge and sample scan_out 2 ns before the next
    @(posedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5.0;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(core_period - 7.0);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= longest + 16 && $isunknown(scan_out[chain])) begin
          wrong[chain]++;
          if (wrong[chain] <= 3) fail($sformatf("chain %0d: scan_out unknown at shift %0d", chain, cycle));
        end
        if (first_one[chain] < 0 && cycle > longest && scan_out[chain] === !scan_invert[chain]) first_one[chain] = cycle;
      end
      @(posedge core_clk);
      if (cycle % 1000 == 999) say($sformatf("%0d shift clocks", cycle + 1));
    end

    // The marker gives the length, and every later bit must follow it
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int measured;
      int mismatches;
      measured = first_one[chain] < 0 ? -1 : first_one[chain] - (longest + 16);
      mismatches = 0;
      if (measured >= 0) begin
        for (int cycle = longest + 16; cycle + measured < cycles; cycle++)
          if (seen[chain][cycle + measured] !== (pattern[chain][cycle] ^ scan_invert[chain][0])) mismatches++;
      end
      if (measured < 0) begin
        fail($sformatf("chain %0d: the marker never reached scan_out", chain));
        continue;
      end
      say($sformatf("chain %0d: %0d shift clocks measured, %0d expected, %0d of %0d pattern bits differ",
                    chain, measured, scan_length[chain], mismatches, cycles - (longest + 16) - measured));
      $display("FIGURE scan_chain_%0d_clocks %0d", chain, measured);
      if (measured != scan_length[chain])
        fail($sformatf("chain %0d: length %0d, expected %0d", chain, measured, scan_length[chain]));
      if (mismatches != 0) fail($sformatf("chain %0d: %0d pattern bits differ", chain, mismatches));
    end
    finish_check();
  endtask

  // ------------------------------------------------------------------

  initial begin
    rst_n = 1'b1;
    spi_sclk = 1'b0;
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
    else begin
      fail({"unknown check ", check_name});
      finish_check();
    end
  end

endmodule
