// Scan check input: spi_cs_n pulses low once in the middle of the scan test
module scan_held_toggle;
  initial begin
    #1500.0;
    force checks_tb.spi_cs_n = 1'b0;
    #100.0;
    force checks_tb.spi_cs_n = 1'b1;
    release checks_tb.spi_cs_n;
  end
endmodule
