// Membership SRAM bench model

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:511];
  reg [63:0] data_out;
  reg [63:0] merged;

  // Select the BIST port
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // Stuck data bit, for the instance whose path contains +membership_fault
  string  fault_name = "";
  string  path = "";
  reg     faulty = 1'b0;
  reg     fault_armed = 1'b0;
  integer fault_bit = 37;
  integer fault_value = 1;
  integer fault_session = 2;
  integer sessions_done = 0;
  integer session_writes = 0;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("membership_fault=%s", fault_name) && fault_name.len() > 0) begin
      for (int start = 0; start + fault_name.len() <= path.len(); start++)
        if (path.substr(start, start + fault_name.len() - 1) == fault_name) faulty = 1'b1;
    end
    if (faulty) begin
      if (!$value$plusargs("membership_fault_bit=%d", fault_bit)) fault_bit = 37;
      if (!$value$plusargs("membership_fault_value=%d", fault_value)) fault_value = 1;
      if (!$value$plusargs("membership_fault_session=%d", fault_session)) fault_session = 2;
      $display("%m: data bit %0d will read as %0d from BIST session %0d", fault_bit, fault_value, fault_session);
    end
  end

  // Count BIST sessions. A session counts only after a full March element of writes, so that
  // BIST_EN toggling before the first reset in a random start state does not arm the fault.
  always @(negedge A_BIST_EN) begin
    if (session_writes >= 512) sessions_done = sessions_done + 1;
    session_writes = 0;
  end

  // Arm the fault as its session starts
  always @(posedge A_BIST_EN) begin
    if (faulty && !fault_armed && sessions_done + 1 >= fault_session) begin
      fault_armed = 1'b1;
      $display("%m: data bit %0d stuck at %0d from %0t", fault_bit, fault_value, $time);
    end
  end

  // Read, write and write-through
  always @(posedge clock) begin
    if (enable && write) begin
      merged = (memory[address] & ~mask) | (data & mask);
      memory[address] <= merged;
      if (read) data_out <= faulted(merged);
      if (A_BIST_EN) session_writes = session_writes + 1;
    end else if (enable && read) begin
      data_out <= faulted(memory[address]);
    end
  end

  function [63:0] faulted(input [63:0] word);
    faulted = word;
    if (fault_armed) faulted[fault_bit] = fault_value[0];
  endfunction

  assign A_DOUT = data_out;

endmodule
