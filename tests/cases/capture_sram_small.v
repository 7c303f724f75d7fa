// Capture compare input: the four chains of two flops of scan_small.v, with a two-port SRAM whose
// port A read data reaches the D pins of u_flop_1_0, through an inverter, and of u_flop_2_1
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
  wire [31:0] \ram_a_dout ;
  wire \ram_a_dout_n ;
  wire \chain_in[0] ;
  wire \chain_mid[0] ;
  wire \chain_end[0] ;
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

  RM_IHPSG13_2P_256x32_c2_bm_bist \u_ram  (.A_CLK(core_clk), .A_MEN(1'b1), .A_WEN(1'b0), .A_REN(1'b1),
    .A_DOUT(\ram_a_dout ), .B_CLK(core_clk), .B_MEN(1'b1), .B_WEN(1'b1), .B_REN(1'b0));
  sg13g2_inv_1 u_ram_inverter (.A(\ram_a_dout [0]), .Y(\ram_a_dout_n ));
  sg13g2_buf_1 u_scan_en_buffer (.A(scan_en), .X(\scan_en_buffered ));
  sg13g2_IOPadIn \g_scan[0].u_pad_in  (.pad(scan_in[0]), .p2c(\chain_in[0] ));
  sg13g2_sdfrbpq_1 \u_flop_0_0  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_in[0] ), .SCE(\scan_en_buffered ), .Q(\chain_mid[0] ));
  sg13g2_sdfrbpq_1 \u_flop_0_1  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_mid[0] ), .SCE(\scan_en_buffered ), .Q(\chain_end[0] ));
  sg13g2_IOPadOut16mA \g_scan[0].u_pad_out  (.pad(scan_out[0]), .c2p(\chain_end[0] ));
  sg13g2_IOPadIn \g_scan[1].u_pad_in  (.pad(scan_in[1]), .p2c(\chain_in[1] ));
  sg13g2_sdfrbpq_1 \u_flop_1_0  (.CLK(core_clk), .D(\ram_a_dout_n ), .RESET_B(rst_n), .SCD(\chain_in[1] ), .SCE(\scan_en_buffered ), .Q(\chain_mid[1] ));
  sg13g2_sdfrbpq_1 \u_flop_1_1  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_mid[1] ), .SCE(\scan_en_buffered ), .Q(\chain_end[1] ));
  sg13g2_IOPadOut16mA \g_scan[1].u_pad_out  (.pad(scan_out[1]), .c2p(\chain_end[1] ));
  sg13g2_IOPadIn \g_scan[2].u_pad_in  (.pad(scan_in[2]), .p2c(\chain_in[2] ));
  sg13g2_sdfrbpq_1 \u_flop_2_0  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_in[2] ), .SCE(\scan_en_buffered ), .Q(\chain_mid[2] ));
  sg13g2_sdfrbpq_1 \u_flop_2_1  (.CLK(core_clk), .D(\ram_a_dout [1]), .RESET_B(rst_n), .SCD(\chain_mid[2] ), .SCE(\scan_en_buffered ), .Q(\chain_end[2] ));
  sg13g2_IOPadOut16mA \g_scan[2].u_pad_out  (.pad(scan_out[2]), .c2p(\chain_end[2] ));
  sg13g2_IOPadIn \g_scan[3].u_pad_in  (.pad(scan_in[3]), .p2c(\chain_in[3] ));
  sg13g2_sdfrbpq_1 \u_flop_3_0  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_in[3] ), .SCE(\scan_en_buffered ), .Q(\chain_mid[3] ));
  sg13g2_sdfrbpq_1 \u_flop_3_1  (.CLK(core_clk), .D(1'b0), .RESET_B(rst_n), .SCD(\chain_mid[3] ), .SCE(\scan_en_buffered ), .Q(\chain_end[3] ));
  sg13g2_IOPadOut16mA \g_scan[3].u_pad_out  (.pad(scan_out[3]), .c2p(\chain_end[3] ));
endmodule
