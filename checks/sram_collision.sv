// SRAM read data and words that the scan load leaves undefined
//
// In shift the enables, addresses and BIST selects of the SRAMs come from scan
// flops, so a random pattern makes accesses that the function never makes and
// whose result the macro leaves undefined, while its simulation model picks one
// by the order of events:
//
// - A read of an address that the other port of a two-port SRAM writes at the
//   same edge. The macro leaves the read data undefined; the model returns the
//   old word when both clocks rise in one time step and the new word when the
//   writing port's clock is first.
// - A change of a port's BIST select (A_BIST_EN, B_BIST_EN) at a clock edge.
//   The select switches the port's clock and controls between the function and
//   BIST inputs and has no timing arc in the macro's timing views, so whether
//   that edge makes the function access, the BIST access or none is undefined;
//   the model takes the select's value at the edge.
//
// A port's read data is undefined after such a read, after a read in a cycle
// whose select changes, and after a read of an undefined word. A word is
// undefined after a write in a cycle whose select changes (the write may or may
// not happen) and after both ports write it in one cycle, and defined again by
// a write without either. Since the data come from scan flops, a defined write
// writes defined data.
//
// The monitor is bound into every instance of the models' two-port and
// single-port cores (TWO_PORT 0: port A alone). The capture check (checks_tb,
// +check=capture) drives one core clock for all of them in test mode, so the
// monitor counts cycles by that clock: between sram_load_start and the capture
// it takes each port's function and BIST inputs 1 ps after each rising edge of
// checks_tb.core_clk, before any register launched by that edge can change
// them, takes the BIST selects again at the falling edge, and judges the cycle.
// Each port clock must rise exactly once in each cycle of the load; anything
// else is reported as an error, since the cycle could then not be judged. At
// sram_capture it adds the ports whose read data is undefined to
// checks_tb.sram_undefined.
`timescale 1ns / 1ps

module octans_sram_collision #(
  parameter int ADDRESS_BITS = 8,
  parameter bit TWO_PORT = 1'b1
) (
  input logic                    a_clk,
  input logic                    a_men,
  input logic                    a_wen,
  input logic                    a_ren,
  input logic [ADDRESS_BITS-1:0] a_addr,
  input logic                    a_bist_en,
  input logic                    a_bist_clk,
  input logic                    a_bist_men,
  input logic                    a_bist_wen,
  input logic                    a_bist_ren,
  input logic [ADDRESS_BITS-1:0] a_bist_addr,
  input logic                    b_clk,
  input logic                    b_men,
  input logic                    b_wen,
  input logic                    b_ren,
  input logic [ADDRESS_BITS-1:0] b_addr,
  input logic                    b_bist_en,
  input logic                    b_bist_clk,
  input logic                    b_bist_men,
  input logic                    b_bist_wen,
  input logic                    b_bist_ren,
  input logic [ADDRESS_BITS-1:0] b_bist_addr
);

  localparam int WORDS = 2 ** ADDRESS_BITS;
  localparam int A = 0;
  localparam int B = 1;

  // One access of one port in one mode
  typedef struct packed {
    logic                    read;
    logic                    write;
    logic [ADDRESS_BITS-1:0] address;
  } access_t;

  function automatic access_t decode(input logic men, input logic wen, input logic ren,
                                     input logic [ADDRESS_BITS-1:0] address);
    access_t access;
    // As the model decodes them: a write (with REN also a read of the new word), else a read
    access.write = men & wen;
    access.read = men & ren;
    access.address = address;
    return access;
  endfunction

  // The inputs as they were 1 ps ago, so that at the core clock's edge they still show the
  // values of the cycle before it, also where a zero-delay register changes them in that step
  wire                    a_men_before, a_wen_before, a_ren_before, a_bist_en_before;
  wire                    a_bist_men_before, a_bist_wen_before, a_bist_ren_before;
  wire [ADDRESS_BITS-1:0] a_addr_before, a_bist_addr_before;
  wire                    b_men_before, b_wen_before, b_ren_before, b_bist_en_before;
  wire                    b_bist_men_before, b_bist_wen_before, b_bist_ren_before;
  wire [ADDRESS_BITS-1:0] b_addr_before, b_bist_addr_before;
  assign #0.001 {a_men_before, a_wen_before, a_ren_before, a_addr_before} = {a_men, a_wen, a_ren, a_addr};
  assign #0.001 {a_bist_men_before, a_bist_wen_before, a_bist_ren_before, a_bist_addr_before} =
    {a_bist_men, a_bist_wen, a_bist_ren, a_bist_addr};
  assign #0.001 a_bist_en_before = a_bist_en;
  assign #0.001 {b_men_before, b_wen_before, b_ren_before, b_addr_before} = {b_men, b_wen, b_ren, b_addr};
  assign #0.001 {b_bist_men_before, b_bist_wen_before, b_bist_ren_before, b_bist_addr_before} =
    {b_bist_men, b_bist_wen, b_bist_ren, b_bist_addr};
  assign #0.001 b_bist_en_before = b_bist_en;

  // Rising edges of each port clock since the last falling edge of the core clock
  int edges[4];
  always @(posedge a_clk) edges[0]++;
  always @(posedge a_bist_clk) edges[1]++;
  always @(posedge b_clk) edges[2]++;
  always @(posedge b_bist_clk) edges[3]++;

  bit      loading = 1'b0;
  bit      sampled = 1'b0;
  access_t function_access[2];
  access_t bist_access[2];
  logic    select_before[2];

  // What the silicon leaves undefined
  bit port_undefined[2];
  bit word_undefined[WORDS];

  initial checks_tb.sram_monitors++;

  // The load starts from the model's state, which BIST or the reset left equal to the silicon's
  always @(checks_tb.sram_load_start) begin
    loading = 1'b1;
    sampled = 1'b0;
    edges = '{default: 0};
    port_undefined = '{default: 1'b0};
    word_undefined = '{default: 1'b0};
  end

  always @(checks_tb.sram_capture) begin
    loading = 1'b0;
    if (port_undefined[A]) checks_tb.sram_undefined.push_back($sformatf("A %m"));
    if (port_undefined[B]) checks_tb.sram_undefined.push_back($sformatf("B %m"));
  end

  // Take the inputs that the port clocks of this cycle see
  always @(posedge checks_tb.core_clk) begin
    if (loading) begin
      function_access[A] = decode(a_men_before, a_wen_before, a_ren_before, a_addr_before);
      bist_access[A] = decode(a_bist_men_before, a_bist_wen_before, a_bist_ren_before, a_bist_addr_before);
      select_before[A] = a_bist_en_before;
      function_access[B] = decode(b_men_before, b_wen_before, b_ren_before, b_addr_before);
      bist_access[B] = decode(b_bist_men_before, b_bist_wen_before, b_bist_ren_before, b_bist_addr_before);
      select_before[B] = b_bist_en_before;
      sampled = 1'b1;
    end
  end

  // Judge the cycle once the BIST selects have settled, half a clock after its edges
  always @(negedge checks_tb.core_clk) begin
    if (loading && sampled) begin
      if (edges[0] != 1 || edges[1] != 1 || TWO_PORT && (edges[2] != 1 || edges[3] != 1))
        $error("%m: port clocks A, A BIST, B and B BIST rose %0d, %0d, %0d and %0d times in one core clock before %0.3f ns, so the cycle cannot be judged",
               edges[0], edges[1], edges[2], edges[3], $realtime);
      judge('{a_bist_en, b_bist_en});
    end
    if (loading) edges = '{default: 0};
  end

  function automatic void judge(input logic select_after[2]);
    access_t possible[2][$];
    bit      certain[2] = '{1'b1, 1'b1};
    bit      read_next[2] = '{1'b0, 1'b0};
    bit      undefined_next[2];

    // The accesses that each port may make in this cycle
    for (int port = 0; port < (TWO_PORT ? 2 : 1); port++) begin
      certain[port] = !$isunknown(select_before[port]) && select_before[port] === select_after[port];
      if (!certain[port]) checks_tb.sram_select_changes++;
      if (!certain[port] || select_before[port] === 1'b0) possible[port].push_back(function_access[port]);
      if (!certain[port] || select_before[port] === 1'b1) possible[port].push_back(bist_access[port]);
    end

    // Read data: unchanged without a read, undefined after an uncertain or colliding read or a read of an
    // undefined word
    for (int port = 0; port < 2; port++) begin
      int other = 1 - port;
      bit reads = 1'b0;
      bit undefined = 1'b0;
      for (int index = 0; index < possible[port].size(); index++) begin
        access_t access = possible[port][index];
        if (access.read === 1'b0) continue;
        reads = 1'b1;
        if (access.read !== 1'b1 || $isunknown(access.address) || !certain[port]) begin
          undefined = 1'b1;
          continue;
        end
        if (access.write !== 1'b1 && word_undefined[access.address]) undefined = 1'b1;
        for (int written = 0; written < possible[other].size(); written++)
          if (possible[other][written].write !== 1'b0
              && ($isunknown(possible[other][written].address) || possible[other][written].address == access.address)) begin
            undefined = 1'b1;
            checks_tb.sram_collisions++;
          end
      end
      read_next[port] = reads;
      undefined_next[port] = undefined;
    end

    // Words: undefined after an uncertain write or a write by both ports, defined after any other write
    for (int port = 0; port < 2; port++) begin
      int other = 1 - port;
      for (int index = 0; index < possible[port].size(); index++) begin
        access_t access = possible[port][index];
        bit undefined;
        if (access.write === 1'b0) continue;
        if ($isunknown(access.address)) begin
          // A write to an unknown address leaves every word in doubt
          word_undefined = '{default: 1'b1};
          continue;
        end
        undefined = access.write !== 1'b1 || !certain[port];
        for (int written = 0; written < possible[other].size(); written++)
          if (possible[other][written].write !== 1'b0
              && ($isunknown(possible[other][written].address) || possible[other][written].address == access.address))
            undefined = 1'b1;
        word_undefined[access.address] = undefined;
      end
    end

    for (int port = 0; port < 2; port++)
      if (read_next[port]) port_undefined[port] = undefined_next[port];
  endfunction

endmodule

bind SRAM_2P_behavioral_bm_bist octans_sram_collision #(.ADDRESS_BITS(P_ADDR_WIDTH)) u_collision (
  .a_clk       (A_CLK),
  .a_men       (A_MEN),
  .a_wen       (A_WEN),
  .a_ren       (A_REN),
  .a_addr      (A_ADDR),
  .a_bist_en   (A_BIST_EN),
  .a_bist_clk  (A_BIST_CLK),
  .a_bist_men  (A_BIST_MEN),
  .a_bist_wen  (A_BIST_WEN),
  .a_bist_ren  (A_BIST_REN),
  .a_bist_addr (A_BIST_ADDR),
  .b_clk       (B_CLK),
  .b_men       (B_MEN),
  .b_wen       (B_WEN),
  .b_ren       (B_REN),
  .b_addr      (B_ADDR),
  .b_bist_en   (B_BIST_EN),
  .b_bist_clk  (B_BIST_CLK),
  .b_bist_men  (B_BIST_MEN),
  .b_bist_wen  (B_BIST_WEN),
  .b_bist_ren  (B_BIST_REN),
  .b_bist_addr (B_BIST_ADDR)
);

// The single-port membership SRAMs: port A alone, with its BIST select
bind SRAM_1P_behavioral_bm_bist octans_sram_collision #(.ADDRESS_BITS(P_ADDR_WIDTH), .TWO_PORT(1'b0)) u_collision (
  .a_clk       (A_CLK),
  .a_men       (A_MEN),
  .a_wen       (A_WEN),
  .a_ren       (A_REN),
  .a_addr      (A_ADDR),
  .a_bist_en   (A_BIST_EN),
  .a_bist_clk  (A_BIST_CLK),
  .a_bist_men  (A_BIST_MEN),
  .a_bist_wen  (A_BIST_WEN),
  .a_bist_ren  (A_BIST_REN),
  .a_bist_addr (A_BIST_ADDR),
  .b_clk       (1'b0),
  .b_men       (1'b0),
  .b_wen       (1'b0),
  .b_ren       (1'b0),
  .b_addr      ('0),
  .b_bist_en   (1'b0),
  .b_bist_clk  (1'b0),
  .b_bist_men  (1'b0),
  .b_bist_wen  (1'b0),
  .b_bist_ren  (1'b0),
  .b_bist_addr ('0)
);
