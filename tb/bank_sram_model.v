// Bank SRAM bench model

`timescale 1ns / 1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] a_data_out;
  reg [31:0] b_data_out;
  reg [31:0] merged;
  reg        a_level = 1'b0;
  reg        b_level = 1'b0;
  reg        a_rose;
  reg        b_rose;

  // Last access of each port
  realtime   a_edge_time = -1.0;
  realtime   b_edge_time = -1.0;
  reg        a_reading = 1'b0;
  reg        b_reading = 1'b0;
  reg        a_writing = 1'b0;
  reg        b_writing = 1'b0;
  reg [7:0]  a_edge_address = 8'd0;
  reg [7:0]  b_edge_address = 8'd0;

  // Collision check, off with +bank_collision_check=0
  localparam real COLLISION_ARM_NS = 1000.0;
  integer    collision_check = 1;
  reg        collision_armed = 1'b0;

  initial begin
    if (!$value$plusargs("bank_collision_check=%d", collision_check)) collision_check = 1;
  end

  // Arm the check after the first microsecond
  // A gate-level run starts from random or all-ones state, whose pipeline can collide before the
  // first reset. Every testbench run holds rst_n low from about 330 ns, so the check arms once
  // that reset has acted. The model reads nothing outside its ports, since it must build alone.
  initial begin
    #(COLLISION_ARM_NS);
    collision_armed = 1'b1;
  end

  // Select the BIST ports
  wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  // Serve both ports from one block, so that the port served second at a shared edge sees the
  // first one's access whether the two clocks rise together or in separate evaluation steps.
  // Nonblocking writes to one variable from two blocks would leave the order to the simulator.
  always @(a_clock or b_clock) begin
    a_rose = a_clock && !a_level;
    b_rose = b_clock && !b_level;
    a_level = a_clock;
    b_level = b_clock;

    // Port A
    if (a_rose) begin
      a_edge_time = $realtime;
      a_edge_address = a_address;
      a_writing = a_enable && a_write;
      a_reading = a_enable && a_read && !a_write;
      if (a_writing) begin
        merged = (memory[a_address] & ~a_mask) | (a_data & a_mask);
        memory[a_address] <= merged;
        if (a_read) a_data_out <= merged;
      end else if (a_reading) begin
        a_data_out <= memory[a_address];
      end
    end

    // Port B
    if (b_rose) begin
      b_edge_time = $realtime;
      b_edge_address = b_address;
      b_writing = b_enable && b_write;
      b_reading = b_enable && b_read && !b_write;
      if (b_writing) begin
        merged = (memory[b_address] & ~b_mask) | (b_data & b_mask);
        memory[b_address] <= merged;
        if (b_read) b_data_out <= merged;
      end else if (b_reading) begin
        b_data_out <= memory[b_address];
      end
    end

    // Replace a read that meets a write of the other port, and report it once armed
    // The datasheet leaves such a read undefined and the kit's model returns the old word, which
    // would hide a design that depends on it.
    if ((a_rose || b_rose) && a_edge_time == b_edge_time && a_edge_address == b_edge_address) begin
      if (a_reading && b_writing) a_data_out <= $random;
      if (b_reading && a_writing) b_data_out <= $random;
      if (collision_check != 0 && collision_armed && ((a_reading && b_writing) || (b_reading && a_writing)))
        $error("bank SRAM collision in %m: port %s reads address %0d, which port %s writes at the same edge",
               a_reading ? "A" : "B", a_edge_address, a_reading ? "B" : "A");
    end
  end

  assign A_DOUT = a_data_out;
  assign B_DOUT = b_data_out;

endmodule
