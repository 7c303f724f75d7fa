// Load port capture
module octans_load_capture
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  load_data,
  input  logic        load_valid,
  input  logic        load_last,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        word_last
);
  assign word_valid = 1'b0;
  assign word = '0;
  assign word_last = 1'b0;

endmodule
