// Metropolis accept unit
module octans_accept
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [31:0]        seed,
  input  logic               issue,
  input  logic [15:0]        temperature_mantissa,
  input  logic [4:0]         temperature_exponent,
  input  logic signed [25:0] energy_change,
  input  logic               energy_valid,
  output logic               accept
);
  assign accept = 1'b0;

endmodule
