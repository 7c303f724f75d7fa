// Octans chip with pad ring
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

  logic       core_clk_pad;
  logic       rst_n_pad;
  logic       spi_sclk_pad;
  logic       spi_cs_n_pad;
  logic       spi_mosi_pad;
  logic       spi_miso_core;
  logic       done_core;
  logic       irq_core;
  logic       load_clk_pad;
  logic [7:0] load_data_pad;
  logic       load_valid_pad;
  logic       load_last_pad;
  logic       load_ready_core;
  logic       test_mode_pad;
  logic       scan_en_pad;
  logic [3:0] scan_in_pad;
  logic [3:0] scan_out_core;

  // North signal pads
  sg13g2_IOPadIn      u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_pad));
  sg13g2_IOPadIn      u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_pad));
  sg13g2_IOPadIn      u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_pad));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadIn      u_pad_core_clk (.pad(core_clk), .p2c(core_clk_pad));
  sg13g2_IOPadIn      u_pad_rst_n    (.pad(rst_n),    .p2c(rst_n_pad));
  sg13g2_IOPadOut16mA u_pad_done     (.pad(done),     .c2p(done_core));
  sg13g2_IOPadOut16mA u_pad_irq      (.pad(irq),      .c2p(irq_core));

  // West signal pads
  sg13g2_IOPadOut16mA u_pad_load_ready (.pad(load_ready), .c2p(load_ready_core));
  sg13g2_IOPadIn      u_pad_load_valid (.pad(load_valid), .p2c(load_valid_pad));
  sg13g2_IOPadIn      u_pad_load_clk   (.pad(load_clk),   .p2c(load_clk_pad));
  sg13g2_IOPadIn      u_pad_load_last  (.pad(load_last),  .p2c(load_last_pad));

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_load_data
    sg13g2_IOPadIn u_pad (.pad(load_data[bit_index]), .p2c(load_data_pad[bit_index]));
  end

  // East signal pads
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_pad));
  sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en),   .p2c(scan_en_pad));

  for (genvar chain = 0; chain < 4; chain++) begin : g_scan
    sg13g2_IOPadIn      u_pad_in  (.pad(scan_in[chain]),  .p2c(scan_in_pad[chain]));
    sg13g2_IOPadOut16mA u_pad_out (.pad(scan_out[chain]), .c2p(scan_out_core[chain]));
  end

  // Supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd ();
  (* keep *) sg13g2_IOPadVdd   u_pad_north_vdd_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_north_vss_0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_north_vdd_1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_north_vss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd ();
  (* keep *) sg13g2_IOPadVdd   u_pad_west_vdd ();
  (* keep *) sg13g2_IOPadVss   u_pad_west_vss ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd ();
  (* keep *) sg13g2_IOPadVdd   u_pad_east_vdd ();
  (* keep *) sg13g2_IOPadVss   u_pad_east_vss ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd ();
  (* keep *) sg13g2_IOPadVdd   u_pad_south_vdd_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_south_vss_0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_south_vdd_1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_south_vss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss ();

  octans_core u_core (
    .core_clk   (core_clk_pad),
    .rst_n      (rst_n_pad),
    .spi_sclk   (spi_sclk_pad),
    .spi_cs_n   (spi_cs_n_pad),
    .spi_mosi   (spi_mosi_pad),
    .spi_miso   (spi_miso_core),
    .done       (done_core),
    .irq        (irq_core),
    .load_clk   (load_clk_pad),
    .load_data  (load_data_pad),
    .load_valid (load_valid_pad),
    .load_last  (load_last_pad),
    .load_ready (load_ready_core),
    .test_mode  (test_mode_pad),
    .scan_en    (scan_en_pad),
    .scan_in    (scan_in_pad),
    .scan_out   (scan_out_core)
  );

endmodule
