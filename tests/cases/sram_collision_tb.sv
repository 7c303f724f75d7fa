// Unit bench of the two-port SRAM collision monitor (checks/sram_collision.sv)
// It drives one two-port macro of the kit through cycles with and without a read
// and a write of one address, with either port clock first, and checks which
// collisions the monitor counts and whether port A's read data is undefined after
// each cycle. It is named checks_tb because the monitor reports to that module.
`timescale 1ns / 1ps

module checks_tb;

  int    sram_monitors = 0;
  int    sram_collisions = 0;
  event  sram_capture;
  string sram_undefined[$];

  int errors = 0;

  logic        a_clk = 1'b0;
  logic        b_clk = 1'b0;
  logic        a_men = 1'b0;
  logic        a_ren = 1'b0;
  logic [7:0]  a_addr = '0;
  logic        b_men = 1'b0;
  logic        b_wen = 1'b0;
  logic [7:0]  b_addr = '0;
  logic [31:0] b_din = '0;
  wire  [31:0] a_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist dut (
    .A_CLK (a_clk), .A_MEN (a_men), .A_WEN (1'b0), .A_REN (a_ren), .A_ADDR (a_addr), .A_DIN (32'd0),
    .A_DLY (1'b1), .A_DOUT (a_dout), .A_BM (32'd0),
    .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0),
    .A_BIST_ADDR (8'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0),
    .B_CLK (b_clk), .B_MEN (b_men), .B_WEN (b_wen), .B_REN (1'b0), .B_ADDR (b_addr), .B_DIN (b_din),
    .B_DLY (1'b1), .B_DOUT (), .B_BM ({32{1'b1}}),
    .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0), .B_BIST_REN (1'b0),
    .B_BIST_ADDR (8'd0), .B_BIST_DIN (32'd0), .B_BIST_BM ({32{1'b1}})
  );

  // One 40 ns cycle: inputs set 20 ns before the edges, port B's clock b_after_ns after port A's
  task automatic cycle(input logic read, input logic [7:0] read_address, input logic write,
                       input logic [7:0] write_address, input real b_after_ns);
    a_men = read;
    a_ren = read;
    a_addr = read_address;
    b_men = write;
    b_wen = write;
    b_addr = write_address;
    b_din = {24'h5A5A5A, write_address};
    #20.0;
    fork
      begin
        if (b_after_ns < 0.0) #(-b_after_ns);
        a_clk = 1'b1;
      end
      begin
        if (b_after_ns > 0.0) #(b_after_ns);
        b_clk = 1'b1;
      end
    join
    #(10.0);
    a_clk = 1'b0;
    b_clk = 1'b0;
    if ((b_after_ns < 0.0 ? -b_after_ns : b_after_ns) < 10.0) #(10.0 - (b_after_ns < 0.0 ? -b_after_ns : b_after_ns));
  endtask

  // Ask the monitor, as the capture check does, and compare
  task automatic expect_state(input string step, input int collisions, input bit undefined);
    sram_undefined.delete();
    -> sram_capture;
    #0;
    if (sram_collisions != collisions || (sram_undefined.size() != 0) != undefined) begin
      errors++;
      $display("FAIL %s: %0d collisions and %0d undefined ports, expected %0d and %0d", step, sram_collisions,
               sram_undefined.size(), collisions, undefined);
    end else begin
      $display("%s: %0d collisions, port A read data %s", step, sram_collisions, undefined ? "undefined" : "defined");
    end
    foreach (sram_undefined[port]) $display("  undefined: %s", sram_undefined[port]);
  endtask

  initial begin
    #1.0;
    if (sram_monitors != 1) begin
      errors++;
      $display("FAIL %0d SRAM collision monitors bound, 1 expected", sram_monitors);
    end
    cycle(1'b0, 8'd0, 1'b1, 8'd5, 0.0);
    expect_state("write of 5 alone", 0, 1'b0);
    cycle(1'b1, 8'd5, 1'b1, 8'd5, -0.001);
    expect_state("read and write of 5, port B first by 1 ps", 1, 1'b1);
    cycle(1'b1, 8'd6, 1'b1, 8'd7, 0.0);
    expect_state("read of 6, write of 7", 1, 1'b0);
    cycle(1'b1, 8'd9, 1'b1, 8'd9, 0.001);
    expect_state("read and write of 9, port A first by 1 ps", 2, 1'b1);
    cycle(1'b0, 8'd9, 1'b0, 8'd9, 0.0);
    expect_state("no access", 2, 1'b1);
    cycle(1'b1, 8'd9, 1'b1, 8'd9, 0.0);
    expect_state("read and write of 9 at the same time", 3, 1'b1);
    cycle(1'b1, 8'd9, 1'b0, 8'd9, 0.0);
    expect_state("read of 9 alone", 3, 1'b0);
    cycle(1'b1, 8'd9, 1'b1, 8'd9, 15.0);
    expect_state("read of 9, write of 9 15 ns later", 3, 1'b0);
    if (a_dout !== 32'h5A5A5A09) begin
      errors++;
      $display("FAIL read data 0x%08x after the last read of 9, 0x5a5a5a09 expected", a_dout);
    end
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL, %0d errors", errors);
      $error("sram collision monitor failed");
    end
    $finish;
  end

endmodule
