// Energy change adder tree
module octans_adder_tree
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [NUM_BANKS-1:0]    bank_enable,
  input  logic [NUM_BANKS*22-1:0] penalty_change,
  input  logic signed [16:0]      cost_change,
  input  logic                    cost_valid,
  output logic signed [25:0]      energy_change,
  output logic                    energy_valid
);
  assign energy_change = '0;
  assign energy_valid = 1'b0;

endmodule
