// Load FIFO
module octans_load_fifo
(
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [16:0] write_data,
  output logic        load_ready,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        load_accepting,
  output logic        read_valid,
  output logic [16:0] read_data,
  input  logic        read_pop,
  output logic        read_empty
);
  assign load_ready = 1'b0;
  assign read_valid = 1'b0;
  assign read_data = '0;
  assign read_empty = 1'b1;

endmodule
