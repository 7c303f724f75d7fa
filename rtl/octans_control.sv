// Registers, schedule and run control
module octans_control
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reg_request,
  input  logic                 reg_write,
  input  logic [6:0]           reg_address,
  input  logic [31:0]          reg_write_data,
  output logic [31:0]          reg_read_data,
  output logic                 reg_read_valid,
  output logic                 issue_enable,
  input  logic                 last_in_sweep,
  output logic                 restart,
  output logic [15:0]          temperature_mantissa,
  output logic [4:0]           temperature_exponent,
  output logic [9:0]           problem_size,
  output logic [NUM_BANKS-1:0] bank_enable,
  output logic [22:0]          knee,
  output logic [31:0]          seed,
  output logic                 state_clear,
  input  logic                 commit,
  input  logic [8:0]           commit_variable,
  input  logic                 commit_value,
  output logic [3:0]           state_read_index,
  input  logic [31:0]          state_read_data,
  output logic                 readout_request,
  output logic [2:0]           readout_bank,
  output logic [7:0]           readout_index,
  input  logic                 readout_valid,
  input  logic [31:0]          readout_data,
  output logic                 loader_enable,
  input  logic                 loader_busy,
  input  logic                 loader_error,
  input  logic                 fifo_empty,
  output logic                 load_accepting,
  input  logic [NUM_BANKS-1:0] loader_bank_clock_request,
  input  logic                 loader_membership_clock_request,
  output logic [NUM_BANKS-1:0] lane_clock_enable,
  output logic                 membership_clock_enable,
  output logic                 bist_start,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic [NUM_BANKS+2:0] bist_fail,
  output logic                 soft_reset,
  output logic                 done,
  output logic                 irq
);
  assign reg_read_data = '0;
  assign reg_read_valid = 1'b0;
  assign issue_enable = 1'b0;
  assign restart = 1'b0;
  assign temperature_mantissa = '0;
  assign temperature_exponent = '0;
  assign problem_size = '0;
  assign bank_enable = '0;
  assign knee = '0;
  assign seed = '0;
  assign state_clear = 1'b0;
  assign state_read_index = '0;
  assign readout_request = 1'b0;
  assign readout_bank = '0;
  assign readout_index = '0;
  assign loader_enable = 1'b0;
  assign load_accepting = 1'b0;
  assign lane_clock_enable = '0;
  assign membership_clock_enable = 1'b0;
  assign bist_start = 1'b0;
  assign soft_reset = 1'b0;
  assign done = 1'b0;
  assign irq = 1'b0;

endmodule
