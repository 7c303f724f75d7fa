// Scan chain check input: scan_spares.v with spare_001_flop stitched into chain 0 on the core clock
module octans (core_clk, rst_n, spi_sclk, spi_cs_n, spi_mosi, spi_miso, done, irq, load_clk, load_data,
    load_valid, load_last, load_ready, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input rst_n;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  output done;
  output irq;
  input load_clk;
  input [7:0] load_data;
  input load_valid;
  input load_last;
  output load_ready;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire \scan_en_buffered ;
  wire \spare_000_low ;
  wire \spare_000_high ;
  wire \spare_001_low ;
  wire \spare_001_high ;
  wire \chain_in[0] ;
  wire \chain_mid[0] ;
  wire \chain_end[0] ;
  wire \chain_eco[0] ;
  wire \chain_in[1] ;
  wire \chain_mid[1] ;
  wire \chain_end[1] ;
  wire \chain_in[2] ;
  wire \chain_mid[2] ;
  wire \chain_end[2] ;
  wire \chain_in[3] ;
  wire \chain_mid[3] ;
  wire \chain_end[3] ;

  assign spi_miso = 1'b0;
  assign done = 1'b0;
  assign irq = 1'b0;
  assign load_ready = 1'b0;

  sg13g2_buf_1 u_scan_en_buffer (.A(scan_en), .X(\scan_en_buffered ));
  sg13g2_IOPadIn \g_scan[0].u_pad_in  (.pad(scan_in[0]), .p2c(\chain_in[0] ));
  sg13g2_sdfrbpq_1 \u_flop_0_0  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_in[0] ), .SCE(\scan_en_buffered ), .Q(\chain_mid[0] ));
  sg13g2_sdfrbpq_1 \u_flop_0_1  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_eco[0] ), .SCE(\scan_en_buffered ), .Q(\chain_end[0] ));
  sg13g2_IOPadOut16mA \g_scan[0].u_pad_out  (.pad(scan_out[0]), .c2p(\chain_end[0] ));
  sg13g2_IOPadIn \g_scan[1].u_pad_in  (.pad(scan_in[1]), .p2c(\chain_in[1] ));
  sg13g2_sdfrbpq_1 \u_flop_1_0  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_in[1] ), .SCE(\scan_en_buffered ), .Q(\chain_mid[1] ));
  sg13g2_sdfrbpq_1 \u_flop_1_1  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_mid[1] ), .SCE(\scan_en_buffered ), .Q(\chain_end[1] ));
  sg13g2_IOPadOut16mA \g_scan[1].u_pad_out  (.pad(scan_out[1]), .c2p(\chain_end[1] ));
  sg13g2_IOPadIn \g_scan[2].u_pad_in  (.pad(scan_in[2]), .p2c(\chain_in[2] ));
  sg13g2_sdfrbpq_1 \u_flop_2_0  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_in[2] ), .SCE(\scan_en_buffered ), .Q(\chain_mid[2] ));
  sg13g2_sdfrbpq_1 \u_flop_2_1  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_mid[2] ), .SCE(\scan_en_buffered ), .Q(\chain_end[2] ));
  sg13g2_IOPadOut16mA \g_scan[2].u_pad_out  (.pad(scan_out[2]), .c2p(\chain_end[2] ));
  sg13g2_IOPadIn \g_scan[3].u_pad_in  (.pad(scan_in[3]), .p2c(\chain_in[3] ));
  sg13g2_sdfrbpq_1 \u_flop_3_0  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_in[3] ), .SCE(\scan_en_buffered ), .Q(\chain_mid[3] ));
  sg13g2_sdfrbpq_1 \u_flop_3_1  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_mid[3] ), .SCE(\scan_en_buffered ), .Q(\chain_end[3] ));
  sg13g2_IOPadOut16mA \g_scan[3].u_pad_out  (.pad(scan_out[3]), .c2p(\chain_end[3] ));
  sg13g2_tielo spare_000_tielo (.L_LO(\spare_000_low ));
  sg13g2_tiehi spare_000_tiehi (.L_HI(\spare_000_high ));
  sg13g2_sdfrbpq_1 spare_000_flop (.CLK(\spare_000_low ), .D(\spare_000_low ), .RESET_B(\spare_000_high ), .SCD(\spare_000_low ), .SCE(\spare_000_low ), .Q());
  sg13g2_tielo spare_001_tielo (.L_LO(\spare_001_low ));
  sg13g2_tiehi spare_001_tiehi (.L_HI(\spare_001_high ));
  sg13g2_sdfrbpq_1 spare_001_flop (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_mid[0] ), .SCE(\scan_en_buffered ), .Q(\chain_eco[0] ));
endmodule
