VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN octans ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_1 CoreSite 400000 400000 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 400000 1596220 FS DO 2500 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 1200000 1820000 ) S ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 600000 1820000 ) S ;
    - u_pad_load_clk sg13g2_IOPadIn + FIXED ( 1820000 900000 ) W ;
    - g_scan\[0\].u_pad_in sg13g2_IOPadIn + FIXED ( 1820000 1300000 ) W ;
    - g_scan\[0\].u_pad_out sg13g2_IOPadOut16mA + FIXED ( 1820000 1100000 ) W ;
    - u_pad_south_vdd_0 sg13g2_IOPadVdd + FIXED ( 700000 0 ) N ;
    - u_core.g_bank\[0\].u_bank_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 430000 1300000 ) FS ;
    - u_core.g_bank\[1\].u_bank_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 430000 1000000 ) N ;
    - u_core.u_spi_slave.u_request_sync.stage$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1200000 1200000 ) N ;
    - u_core.u_control.run$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1220000 1200000 ) N ;
    - u_core.u_control.halt$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1240000 1200000 ) N ;
    - u_core.u_control.busy$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1260000 1200000 ) N ;
    - u_core.u_control.spare_gate sg13g2_nand2_1 + PLACED ( 1500000 420000 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1350000 400000 ) ( 1600000 650000 ) ;
END BLOCKAGES
NETS 3 ;
    - scan_in_0 ( g_scan\[0\].u_pad_in p2c ) ( u_core.u_control.run$_DFF_PP0_ SCD ) ;
    - run ( u_core.u_control.run$_DFF_PP0_ Q ) ( u_core.u_control.halt$_DFF_PP0_ SCD ) ;
    - halt ( u_core.u_control.halt$_DFF_PP0_ Q ) ( u_core.u_spi_slave.u_request_sync.stage$_DFF_PP0_ SCD ) ;
END NETS
END DESIGN
