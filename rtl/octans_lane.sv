// Penalty lane
module octans_lane
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [22:0] knee,
  input  logic        candidate_valid,
  input  logic        flip_up,
  input  logic [7:0]  member_index,
  input  logic [11:0] member_coefficient,
  output logic [21:0] penalty_change,
  input  logic        accept,
  output logic        ram_read_enable,
  output logic [7:0]  ram_read_address,
  input  logic [31:0] ram_read_data,
  output logic        ram_write_enable,
  output logic [7:0]  ram_write_address,
  output logic [31:0] ram_write_data,
  input  logic        host_read,
  input  logic        host_write,
  input  logic [7:0]  host_index,
  input  logic [31:0] host_write_data,
  output logic [31:0] host_read_data
);
  assign penalty_change = '0;
  assign ram_read_enable = 1'b0;
  assign ram_read_address = '0;
  assign ram_write_enable = 1'b0;
  assign ram_write_address = '0;
  assign ram_write_data = '0;
  assign host_read_data = '0;

endmodule
