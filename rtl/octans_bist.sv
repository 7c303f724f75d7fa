// Memory BIST
module octans_bist
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic [NUM_BANKS+2:0]    fail,
  output logic                    bist_enable,
  output logic [NUM_BANKS+2:0]    bist_clock_enable,
  output logic [2:0]              membership_select,
  output logic                    membership_write,
  output logic [8:0]              membership_address,
  output logic [63:0]             membership_write_data,
  input  logic [191:0]            membership_read_data,
  output logic                    bank_read_enable,
  output logic [7:0]              bank_read_address,
  output logic                    bank_write_enable,
  output logic [7:0]              bank_write_address,
  output logic [31:0]             bank_write_data,
  input  logic [NUM_BANKS*32-1:0] bank_read_data
);
  assign busy = 1'b0;
  assign done = 1'b0;
  assign fail = '0;
  assign bist_enable = 1'b0;
  assign bist_clock_enable = '0;
  assign membership_select = '0;
  assign membership_write = 1'b0;
  assign membership_address = '0;
  assign membership_write_data = '0;
  assign bank_read_enable = 1'b0;
  assign bank_read_address = '0;
  assign bank_write_enable = 1'b0;
  assign bank_write_address = '0;
  assign bank_write_data = '0;

endmodule
