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

  // Fault of the instance whose path contains +membership_fault
  // A stuck data bit reads wrong at the output. A coupling fault writes the victim
  // address's bit when a write makes the same bit of the aggressor address rise or fall.
  string  fault_name = "";
  string  fault_kind = "stuck";
  string  fault_edge = "rise";
  string  path = "";
  reg     faulty = 1'b0;
  reg     fault_armed = 1'b0;
  integer fault_bit = 37;
  integer fault_value = 1;
  integer fault_session = 2;
  integer fault_aggressor = 5;
  integer fault_victim = 300;
  integer sessions_done = 0;
  integer session_writes = 0;

  // Group sweep of every instance in the 16 sessions after the faulty one
  // Any +membership_fault also starts the sweep. Session k of the sweep reads one
  // bit of the BIST's compare group k stuck, alternately at 0 and 1, so each
  // group comparator is the only one of its memory to see a fault in some session.
  localparam integer SWEEP_SESSIONS = 16;
  reg     sweeping = 1'b0;
  reg     sweep_armed = 1'b0;
  integer sweep_group = 0;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("membership_fault=%s", fault_name) && fault_name.len() > 0) begin
      sweeping = 1'b1;
      for (int start = 0; start + fault_name.len() <= path.len(); start++)
        if (path.substr(start, start + fault_name.len() - 1) == fault_name) faulty = 1'b1;
    end
    if (!$value$plusargs("membership_fault_session=%d", fault_session)) fault_session = 2;
    if (faulty) begin
      if (!$value$plusargs("membership_fault_kind=%s", fault_kind)) fault_kind = "stuck";
      if (!$value$plusargs("membership_fault_bit=%d", fault_bit)) fault_bit = 37;
      if (!$value$plusargs("membership_fault_value=%d", fault_value)) fault_value = 1;
      if (!$value$plusargs("membership_fault_aggressor=%d", fault_aggressor)) fault_aggressor = 5;
      if (!$value$plusargs("membership_fault_victim=%d", fault_victim)) fault_victim = 300;
      if (!$value$plusargs("membership_fault_edge=%s", fault_edge)) fault_edge = "rise";
      if (fault_kind == "stuck")
        $display("%m: data bit %0d will read as %0d in BIST session %0d", fault_bit, fault_value, fault_session);
      else if (fault_kind == "coupling")
        $display("%m: bit %0d of address %0d will be written %0d as the same bit of address %0d makes a %s, in BIST session %0d",
                 fault_bit, fault_victim, fault_value, fault_aggressor, fault_edge, fault_session);
      else
        $error("%m: unknown +membership_fault_kind=%s", fault_kind);
    end
  end

  // Count BIST sessions. A session counts only after a full March element of writes, so that
  // BIST_EN toggling before the first reset in a random start state does not arm the fault.
  always @(negedge A_BIST_EN) begin
    if (session_writes >= 512) sessions_done = sessions_done + 1;
    session_writes = 0;
    fault_armed = 1'b0;
    sweep_armed = 1'b0;
  end

  // Arm the fault or the sweep as its session starts
  always @(posedge A_BIST_EN) begin
    if (faulty && sessions_done + 1 == fault_session) begin
      fault_armed = 1'b1;
      $display("%m: %s fault armed at bit %0d from %0t", fault_kind, fault_bit, $time);
    end
    if (sweeping && sessions_done + 1 > fault_session && sessions_done + 1 <= fault_session + SWEEP_SESSIONS) begin
      sweep_group = sessions_done - fault_session;
      sweep_armed = 1'b1;
      $display("%m: sweep bit %0d stuck at %0d from %0t", sweep_bit(sweep_group), sweep_group % 2, $time);
    end
  end

  // Read, write and write-through
  always @(posedge clock) begin
    if (enable && write) begin
      merged = (memory[address] & ~mask) | (data & mask);
      memory[address] <= merged;
      if (read) data_out <= faulted(merged);
      if (A_BIST_EN) session_writes = session_writes + 1;
      if (coupled(address, memory[address][fault_bit], merged[fault_bit]))
        memory[fault_victim][fault_bit] <= fault_value[0];
    end else if (enable && read) begin
      data_out <= faulted(memory[address]);
    end
  end

  function integer sweep_bit(input integer group);
    sweep_bit = 4 * group + group % 4;
  endfunction

  function coupled(input [8:0] target, input old_bit, input new_bit);
    coupled = fault_armed && fault_kind == "coupling" && target == fault_aggressor[8:0] &&
              (fault_edge == "fall" ? (old_bit && !new_bit) : (!old_bit && new_bit));
  endfunction

  function [63:0] faulted(input [63:0] word);
    faulted = word;
    if (fault_armed && fault_kind == "stuck") faulted[fault_bit] = fault_value[0];
    if (sweep_armed) faulted[sweep_bit(sweep_group)] = sweep_group[0];
  endfunction

  assign A_DOUT = data_out;

endmodule
