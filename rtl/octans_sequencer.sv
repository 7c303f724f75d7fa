// Candidate sequencer and variable state
module octans_sequencer
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      issue_enable,
  input  logic                      restart,
  input  logic [9:0]                problem_size,
  input  logic [NUM_BANKS-1:0]      bank_enable,
  output logic                      last_in_sweep,
  input  logic                      loader_membership_write,
  input  logic [8:0]                loader_membership_address,
  input  logic [191:0]              loader_membership_data,
  output logic [2:0]                membership_enable,
  output logic                      membership_write,
  output logic [8:0]                membership_address,
  output logic [191:0]              membership_write_data,
  input  logic [191:0]              membership_read_data,
  output logic                      candidate_valid,
  output logic                      flip_up,
  output logic [NUM_BANKS*8-1:0]    member_index,
  output logic [NUM_BANKS*12-1:0]   member_coefficient,
  output logic signed [16:0]        cost_change,
  output logic                      cost_valid,
  input  logic                      accept,
  output logic                      commit,
  output logic [8:0]                commit_variable,
  output logic                      commit_value,
  input  logic                      state_clear,
  input  logic                      state_write,
  input  logic [4:0]                state_word_index,
  input  logic [15:0]               state_write_data,
  input  logic [3:0]                state_read_index,
  output logic [31:0]               state_read_data
);
  assign last_in_sweep = 1'b0;
  assign membership_enable = '0;
  assign membership_write = 1'b0;
  assign membership_address = '0;
  assign membership_write_data = '0;
  assign candidate_valid = 1'b0;
  assign flip_up = 1'b0;
  assign member_index = '0;
  assign member_coefficient = '0;
  assign cost_change = '0;
  assign cost_valid = 1'b0;
  assign commit = 1'b0;
  assign commit_variable = '0;
  assign commit_value = 1'b0;
  assign state_read_data = '0;

endmodule
