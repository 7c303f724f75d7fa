// SPI slave
module octans_spi_slave
(
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [6:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_read_valid
);
  assign spi_miso = 1'b0;
  assign reg_request = 1'b0;
  assign reg_write = 1'b0;
  assign reg_address = '0;
  assign reg_write_data = '0;

endmodule
