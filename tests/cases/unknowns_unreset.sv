// Unknown output check input: done comes from a register that no reset clears
module octans (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       done,
  output logic       irq,
  input  logic       load_clk,
  input  logic [7:0] load_data,
  input  logic       load_valid,
  input  logic       load_last,
  output logic       load_ready,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic done_held;

  always_ff @(posedge load_clk) done_held <= done_held;

  assign done = done_held;
  assign irq = 1'b0;
  assign load_ready = 1'b0;
  assign spi_miso = 1'b0;
  assign scan_out = 4'b0000;

endmodule
