// Packet loader and host memory access
module octans_loader
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    fifo_valid,
  input  logic [16:0]             fifo_data,
  output logic                    fifo_pop,
  input  logic                    enable,
  output logic                    busy,
  output logic                    packet_error,
  output logic                    membership_write,
  output logic [8:0]              membership_address,
  output logic [191:0]            membership_data,
  output logic                    membership_clock_request,
  output logic                    state_write,
  output logic [4:0]              state_word_index,
  output logic [15:0]             state_write_data,
  output logic [NUM_BANKS-1:0]    bank_read,
  output logic [NUM_BANKS-1:0]    bank_write,
  output logic [7:0]              bank_index,
  output logic [31:0]             bank_write_data,
  input  logic [NUM_BANKS*32-1:0] bank_read_data,
  output logic [NUM_BANKS-1:0]    bank_clock_request,
  input  logic                    readout_request,
  input  logic [2:0]              readout_bank,
  input  logic [7:0]              readout_index,
  output logic                    readout_valid,
  output logic [31:0]             readout_data
);
  assign fifo_pop = 1'b0;
  assign busy = 1'b0;
  assign packet_error = 1'b0;
  assign membership_write = 1'b0;
  assign membership_address = '0;
  assign membership_data = '0;
  assign membership_clock_request = 1'b0;
  assign state_write = 1'b0;
  assign state_word_index = '0;
  assign state_write_data = '0;
  assign bank_read = '0;
  assign bank_write = '0;
  assign bank_index = '0;
  assign bank_write_data = '0;
  assign bank_clock_request = '0;
  assign readout_valid = 1'b0;
  assign readout_data = '0;

endmodule
