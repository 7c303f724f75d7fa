// Read data of the two-port SRAMs left undefined by a read and a write of one address
//
// The two-port macro leaves the data of a read undefined when the other port
// writes the same address at the same clock edge. Its simulation model instead
// returns the old or the new word, by the order in which the two port clocks
// arrive, so a run with delays and a run without can read different words
// where the silicon gives neither. The function never does this (the bank
// wrapper asserts it), but random scan data can, since the enables and
// addresses of both ports come from scan flops.
//
// This monitor is bound into every instance of the model's two-port core. It
// follows the same signals as the model, after its BIST multiplexers, takes
// each port's access just before its clock edge, pairs the edges of the two
// ports that lie within PAIR_NS of each other, and marks a port's read data
// undefined from a colliding read until the port's next read that does not
// collide. Two writes of one address in one cycle leave the word itself
// undefined, which this monitor does not follow: it reports them as an error.
//
// The capture check (checks_tb, +check=capture) counts the monitors, reads
// their collision count and, at the capture edge, which ports hold undefined
// read data.
`timescale 1ns / 1ps

module octans_sram_collision #(
  parameter int ADDRESS_BITS = 8
) (
  input logic                    a_clk,
  input logic                    a_men,
  input logic                    a_wen,
  input logic                    a_ren,
  input logic [ADDRESS_BITS-1:0] a_addr,
  input logic                    b_clk,
  input logic                    b_men,
  input logic                    b_wen,
  input logic                    b_ren,
  input logic [ADDRESS_BITS-1:0] b_addr
);

  // Edges of the two ports closer than this belong to one cycle
  localparam realtime PAIR_NS = 10.0;

  // The inputs 1 ps late, so that at a clock edge they still show the values before it,
  // also where a zero-delay register changes them in the same time step
  wire                    a_men_before;
  wire                    a_wen_before;
  wire                    a_ren_before;
  wire [ADDRESS_BITS-1:0] a_addr_before;
  wire                    b_men_before;
  wire                    b_wen_before;
  wire                    b_ren_before;
  wire [ADDRESS_BITS-1:0] b_addr_before;
  assign #0.001 a_men_before = a_men;
  assign #0.001 a_wen_before = a_wen;
  assign #0.001 a_ren_before = a_ren;
  assign #0.001 a_addr_before = a_addr;
  assign #0.001 b_men_before = b_men;
  assign #0.001 b_wen_before = b_wen;
  assign #0.001 b_ren_before = b_ren;
  assign #0.001 b_addr_before = b_addr;

  // Access of each port at its last rising edge, as the model decodes it
  realtime                 a_time = -1.0e9;
  realtime                 b_time = -1.0e9;
  logic                    a_read = 1'b0;
  logic                    a_write = 1'b0;
  logic [ADDRESS_BITS-1:0] a_address;
  logic                    b_read = 1'b0;
  logic                    b_write = 1'b0;
  logic [ADDRESS_BITS-1:0] b_address;
  bit                      a_paired = 1'b1;
  bit                      b_paired = 1'b1;

  // Read data of each port that the silicon leaves undefined
  bit a_undefined = 1'b0;
  bit b_undefined = 1'b0;

  initial checks_tb.sram_monitors++;

  function automatic void pair();
    a_paired = 1'b1;
    b_paired = 1'b1;
    if ($isunknown({a_address, b_address}) || a_address != b_address) return;
    if (a_read === 1'b1 && b_write === 1'b1) begin
      a_undefined = 1'b1;
      checks_tb.sram_collisions++;
    end
    if (b_read === 1'b1 && a_write === 1'b1) begin
      b_undefined = 1'b1;
      checks_tb.sram_collisions++;
    end
    if (a_write === 1'b1 && b_write === 1'b1)
      $error("%m: both ports write address %0d at %0.3f ns, which leaves the word undefined and is not followed here",
             a_address, $realtime);
  endfunction

  always @(posedge a_clk) begin
    a_time = $realtime;
    a_write = a_men_before && a_wen_before;
    a_read = a_men_before && a_ren_before && !a_wen_before;
    a_address = a_addr_before;
    a_paired = 1'b0;
    // A read gives the port defined data again, unless it collides
    if (a_read === 1'b1) a_undefined = 1'b0;
    if (!b_paired && $realtime - b_time <= PAIR_NS) pair();
  end

  always @(posedge b_clk) begin
    b_time = $realtime;
    b_write = b_men_before && b_wen_before;
    b_read = b_men_before && b_ren_before && !b_wen_before;
    b_address = b_addr_before;
    b_paired = 1'b0;
    if (b_read === 1'b1) b_undefined = 1'b0;
    if (!a_paired && $realtime - a_time <= PAIR_NS) pair();
  end

  // Report the ports whose read data is undefined when the capture check asks
  always @(checks_tb.sram_capture) begin
    if (a_undefined) checks_tb.sram_undefined.push_back($sformatf("A %m"));
    if (b_undefined) checks_tb.sram_undefined.push_back($sformatf("B %m"));
  end

endmodule

bind SRAM_2P_behavioral_bm_bist octans_sram_collision #(.ADDRESS_BITS(P_ADDR_WIDTH)) u_collision (
  .a_clk  (A_CLK_MUX),
  .a_men  (A_MEN_MUX),
  .a_wen  (A_WEN_MUX),
  .a_ren  (A_REN_MUX),
  .a_addr (A_ADDR_MUX),
  .b_clk  (B_CLK_MUX),
  .b_men  (B_MEN_MUX),
  .b_wen  (B_WEN_MUX),
  .b_ren  (B_REN_MUX),
  .b_addr (B_ADDR_MUX)
);
