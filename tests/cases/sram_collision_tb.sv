// Unit bench of the SRAM monitor (checks/sram_collision.sv)
// It drives one two-port and one single-port macro of the kit, every port clock
// from core_clk, through cycles with reads and writes of one address, BIST select
// changes at a clock edge and writes by both ports, and checks after each cycle
// what the monitors counted and whether port A's read data and some words are
// undefined.
// It is named checks_tb because the monitor works with that module's clock and
// events. With +stop_b_bist_clock port B's BIST clock stays low, which the
// monitor must report as an error.
`timescale 1ns / 1ps

module checks_tb;

  int    sram_monitors = 0;
  int    sram_collisions = 0;
  int    sram_select_changes = 0;
  event  sram_load_start;
  event  sram_capture;
  string sram_undefined[$];

  int errors = 0;

  logic        core_clk = 1'b0;
  logic        b_bist_clk;
  logic        a_men = 1'b0, a_wen = 1'b0, a_ren = 1'b0;
  logic [7:0]  a_addr = '0;
  logic        a_bist_en = 1'b0, a_bist_men = 1'b0, a_bist_ren = 1'b0;
  logic [7:0]  a_bist_addr = '0;
  logic        b_men = 1'b0, b_wen = 1'b0;
  logic [7:0]  b_addr = '0;
  logic        b_bist_en = 1'b0, b_bist_men = 1'b0, b_bist_wen = 1'b0;
  logic [7:0]  b_bist_addr = '0;
  wire  [31:0] a_dout;
  logic        m_men = 1'b0, m_wen = 1'b0, m_ren = 1'b0;
  logic [8:0]  m_addr = '0;
  logic        m_bist_en = 1'b0, m_bist_men = 1'b0, m_bist_ren = 1'b0;
  logic [8:0]  m_bist_addr = '0;

  assign b_bist_clk = $test$plusargs("stop_b_bist_clock") ? 1'b0 : core_clk;

  RM_IHPSG13_2P_256x32_c2_bm_bist dut (
    .A_CLK (core_clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr), .A_DIN (32'hA0A0A0A0),
    .A_DLY (1'b1), .A_DOUT (a_dout), .A_BM ({32{1'b1}}),
    .A_BIST_CLK (core_clk), .A_BIST_EN (a_bist_en), .A_BIST_MEN (a_bist_men), .A_BIST_WEN (1'b0),
    .A_BIST_REN (a_bist_ren), .A_BIST_ADDR (a_bist_addr), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0),
    .B_CLK (core_clk), .B_MEN (b_men), .B_WEN (b_wen), .B_REN (1'b0), .B_ADDR (b_addr), .B_DIN ({24'h5A5A5A, b_addr}),
    .B_DLY (1'b1), .B_DOUT (), .B_BM ({32{1'b1}}),
    .B_BIST_CLK (b_bist_clk), .B_BIST_EN (b_bist_en), .B_BIST_MEN (b_bist_men), .B_BIST_WEN (b_bist_wen),
    .B_BIST_REN (1'b0), .B_BIST_ADDR (b_bist_addr), .B_BIST_DIN ({24'hB1B1B1, b_bist_addr}), .B_BIST_BM ({32{1'b1}})
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist dut_single (
    .A_CLK (core_clk), .A_MEN (m_men), .A_WEN (m_wen), .A_REN (m_ren), .A_ADDR (m_addr), .A_DIN ({55'd0, m_addr}),
    .A_DLY (1'b1), .A_DOUT (), .A_BM ({64{1'b1}}),
    .A_BIST_CLK (core_clk), .A_BIST_EN (m_bist_en), .A_BIST_MEN (m_bist_men), .A_BIST_WEN (1'b0),
    .A_BIST_REN (m_bist_ren), .A_BIST_ADDR (m_bist_addr), .A_BIST_DIN (64'd0), .A_BIST_BM (64'd0)
  );

  always #20.0 core_clk = ~core_clk;

  // Clear every input of an access, for the next cycle
  task automatic idle();
    {a_men, a_wen, a_ren, a_bist_men, a_bist_ren, b_men, b_wen, b_bist_men, b_bist_wen} = '0;
    {m_men, m_wen, m_ren, m_bist_men, m_bist_ren} = '0;
  endtask

  // One cycle: the inputs set now stay until the rising edge, and the selects given
  // change 0.5 ns after it; then wait for the falling edge, where the monitor judges
  task automatic clock_cycle(input logic a_select_after, input logic b_select_after,
                             input logic single_select_after = 1'b0);
    @(posedge core_clk);
    #0.5;
    a_bist_en = a_select_after;
    b_bist_en = b_select_after;
    m_bist_en = single_select_after;
    @(negedge core_clk);
    #1.0;
    idle();
  endtask

  task automatic expect_state(input string step, input int collisions, input int select_changes,
                              input bit a_undefined, input int word = -1, input bit word_undefined = 1'b0);
    bit a_seen;
    bit word_seen;
    a_seen = dut.i_SRAM_2P_behavioral_bm_bist.u_collision.port_undefined[0];
    word_seen = word < 0 ? 1'b0 : dut.i_SRAM_2P_behavioral_bm_bist.u_collision.word_undefined[word];
    if (sram_collisions != collisions || sram_select_changes != select_changes || a_seen != a_undefined
        || word_seen != word_undefined) begin
      errors++;
      $display("FAIL %s: %0d collisions, %0d select changes, port A %0s, word %0d %0s; expected %0d, %0d, %0s, %0s",
               step, sram_collisions, sram_select_changes, a_seen ? "undefined" : "defined", word,
               word_seen ? "undefined" : "defined", collisions, select_changes, a_undefined ? "undefined" : "defined",
               word_undefined ? "undefined" : "defined");
    end else begin
      $display("%s: %0d collisions, %0d select changes, port A read data %s%s", step, sram_collisions,
               sram_select_changes, a_undefined ? "undefined" : "defined",
               word < 0 ? "" : $sformatf(", word %0d %s", word, word_undefined ? "undefined" : "defined"));
    end
  endtask

  // The same for the single-port macro
  task automatic expect_single(input string step, input int select_changes, input bit undefined, input int word,
                               input bit word_undefined);
    bit seen;
    bit word_seen;
    seen = dut_single.i_SRAM_1P_behavioral_bm_bist.u_collision.port_undefined[0];
    word_seen = dut_single.i_SRAM_1P_behavioral_bm_bist.u_collision.word_undefined[word];
    if (sram_select_changes != select_changes || seen != undefined || word_seen != word_undefined) begin
      errors++;
      $display("FAIL %s: %0d select changes, read data %0s, word %0d %0s; expected %0d, %0s, %0s", step,
               sram_select_changes, seen ? "undefined" : "defined", word, word_seen ? "undefined" : "defined",
               select_changes, undefined ? "undefined" : "defined", word_undefined ? "undefined" : "defined");
    end else begin
      $display("single port, %s: %0d select changes, read data %s, word %0d %s", step, sram_select_changes,
               undefined ? "undefined" : "defined", word, word_undefined ? "undefined" : "defined");
    end
  endtask

  initial begin
    @(negedge core_clk);
    #1.0;
    if (sram_monitors != 2) begin
      errors++;
      $display("FAIL %0d SRAM monitors bound, 2 expected", sram_monitors);
    end
    -> sram_load_start;

    {b_men, b_wen, b_addr} = {2'b11, 8'd5};
    clock_cycle(1'b0, 1'b0);
    expect_state("write of 5 alone", 0, 0, 1'b0, 5, 1'b0);
    {a_men, a_ren, a_addr, b_men, b_wen, b_addr} = {2'b11, 8'd5, 2'b11, 8'd5};
    clock_cycle(1'b0, 1'b0);
    expect_state("read and write of 5", 1, 0, 1'b1, 5, 1'b0);
    {a_men, a_ren, a_addr, b_men, b_wen, b_addr} = {2'b11, 8'd6, 2'b11, 8'd7};
    clock_cycle(1'b0, 1'b0);
    expect_state("read of 6, write of 7", 1, 0, 1'b0);
    clock_cycle(1'b0, 1'b0);
    expect_state("no access", 1, 0, 1'b0);
    {a_men, a_ren, a_addr, b_men, b_wen, b_addr} = {2'b11, 8'd9, 2'b11, 8'd9};
    clock_cycle(1'b0, 1'b0);
    expect_state("read and write of 9", 2, 0, 1'b1);
    clock_cycle(1'b0, 1'b0);
    expect_state("no access", 2, 0, 1'b1);
    {a_men, a_ren, a_addr} = {2'b11, 8'd9};
    clock_cycle(1'b0, 1'b0);
    expect_state("read of 9 alone", 2, 0, 1'b0);
    if (a_dout !== 32'h5A5A5A09) begin
      errors++;
      $display("FAIL read data 0x%08x after the read of 9, 0x5a5a5a09 expected", a_dout);
    end

    {b_men, b_wen, b_addr} = {2'b11, 8'h20};
    clock_cycle(1'b0, 1'b1);
    expect_state("write of 0x20 as port B's BIST select rises", 2, 1, 1'b0, 'h20, 1'b1);
    {a_men, a_ren, a_addr} = {2'b11, 8'h20};
    clock_cycle(1'b0, 1'b1);
    expect_state("read of the undefined word 0x20", 2, 1, 1'b1, 'h20, 1'b1);
    {b_bist_men, b_bist_wen, b_bist_addr} = {2'b11, 8'h20};
    clock_cycle(1'b0, 1'b1);
    expect_state("BIST write of 0x20", 2, 1, 1'b1, 'h20, 1'b0);
    {a_men, a_ren, a_addr} = {2'b11, 8'h20};
    clock_cycle(1'b0, 1'b0);
    expect_state("read of 0x20 as port B's BIST select falls", 2, 2, 1'b0, 'h20, 1'b0);
    if (a_dout !== 32'hB1B1B120) begin
      errors++;
      $display("FAIL read data 0x%08x after the read of 0x20, 0xb1b1b120 expected", a_dout);
    end

    {a_men, a_ren, a_addr} = {2'b11, 8'h30};
    clock_cycle(1'b1, 1'b0);
    expect_state("read of 0x30 as port A's BIST select rises", 2, 3, 1'b1);
    {a_bist_men, a_bist_ren, a_bist_addr} = {2'b11, 8'h31};
    clock_cycle(1'b1, 1'b0);
    expect_state("BIST read of 0x31", 2, 3, 1'b0);
    clock_cycle(1'b0, 1'b0);
    expect_state("port A's BIST select falls with no access", 2, 4, 1'b0);

    {a_men, a_wen, a_addr, b_men, b_wen, b_addr} = {2'b11, 8'h40, 2'b11, 8'h40};
    clock_cycle(1'b0, 1'b0);
    expect_state("writes of 0x40 by both ports", 2, 4, 1'b0, 'h40, 1'b1);
    {b_men, b_wen, b_addr} = {2'b11, 8'h40};
    clock_cycle(1'b0, 1'b0);
    expect_state("write of 0x40 by port B", 2, 4, 1'b0, 'h40, 1'b0);

    {m_men, m_wen, m_addr} = {2'b11, 9'h100};
    clock_cycle(1'b0, 1'b0, 1'b1);
    expect_single("write of 0x100 as the BIST select rises", 5, 1'b0, 'h100, 1'b1);
    {m_bist_men, m_bist_ren, m_bist_addr} = {2'b11, 9'h100};
    clock_cycle(1'b0, 1'b0, 1'b1);
    expect_single("BIST read of the undefined word 0x100", 5, 1'b1, 'h100, 1'b1);
    {m_bist_men, m_bist_ren, m_bist_addr} = {2'b11, 9'h101};
    clock_cycle(1'b0, 1'b0, 1'b1);
    expect_single("BIST read of 0x101", 5, 1'b0, 'h100, 1'b1);
    {m_men, m_ren, m_addr} = {2'b11, 9'h102};
    clock_cycle(1'b0, 1'b0, 1'b0);
    expect_single("read of 0x102 as the BIST select falls", 6, 1'b1, 'h100, 1'b1);
    {m_men, m_wen, m_addr} = {2'b11, 9'h100};
    clock_cycle(1'b0, 1'b0, 1'b0);
    expect_single("write of 0x100", 6, 1'b1, 'h100, 1'b0);

    -> sram_capture;
    #0;
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL, %0d errors", errors);
      $error("sram monitor failed");
    end
    $finish;
  end

endmodule
