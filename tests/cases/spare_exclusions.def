VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN octans ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_1 CoreSite 400000 400000 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 400000 1596220 FS DO 2500 BY 1 STEP 480 0 ;
COMPONENTS 18 ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 1200000 1820000 ) S ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 600000 1820000 ) S ;
    - u_pad_load_clk sg13g2_IOPadIn + FIXED ( 1820000 900000 ) W ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1820000 700000 ) W ;
    - g_scan\[0\].u_pad_in sg13g2_IOPadIn + FIXED ( 1820000 1300000 ) W ;
    - g_scan\[0\].u_pad_out sg13g2_IOPadOut16mA + FIXED ( 1820000 1100000 ) W ;
    - g_scan\[1\].u_pad_in sg13g2_IOPadIn + FIXED ( 1820000 1500000 ) W ;
    - g_scan\[1\].u_pad_out sg13g2_IOPadOut16mA + FIXED ( 1820000 1400000 ) W ;
    - u_pad_south_vdd_0 sg13g2_IOPadVdd + FIXED ( 700000 0 ) N ;
    - u_core.u_control.run$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1220000 1200000 ) N ;
    - u_core.u_control.halt$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1240000 1200000 ) N ;
    - u_core.u_control.busy$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1260000 1200000 ) N ;
    - u_core.u_control.done$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1280000 1200000 ) N ;
    - u_core.u_control.lost$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1220000 1180000 ) N ;
    - spare_017_flop sg13g2_sdfrbpq_1 + FIXED ( 1240000 1180000 ) N ;
    - spare_017_tiehi sg13g2_tiehi + FIXED ( 1260000 1180000 ) N ;
    - spare_017_tielo_0 sg13g2_tielo + FIXED ( 1262400 1180000 ) N ;
    - scan_en_buffer sg13g2_buf_2 + PLACED ( 1500000 1200000 ) N ;
END COMPONENTS
NETS 9 ;
    - scan_in_0 ( g_scan\[0\].u_pad_in p2c ) ( u_core.u_control.run$_DFF_PP0_ SCD ) ;
    - run ( u_core.u_control.run$_DFF_PP0_ Q ) ( u_core.u_control.halt$_DFF_PP0_ SCD ) ;
    - halt ( u_core.u_control.halt$_DFF_PP0_ Q ) ( g_scan\[0\].u_pad_out c2p ) ;
    - scan_in_1 ( g_scan\[1\].u_pad_in p2c ) ( u_core.u_control.busy$_DFF_PP0_ SCD ) ;
    - busy ( u_core.u_control.busy$_DFF_PP0_ Q ) ( u_core.u_control.done$_DFF_PP0_ SCD ) ;
    - done ( u_core.u_control.done$_DFF_PP0_ Q ) ( g_scan\[1\].u_pad_out c2p ) ;
    - scan_en ( u_pad_scan_en p2c ) ( scan_en_buffer A ) ;
    - scan_en_0 ( scan_en_buffer X ) ( u_core.u_control.run$_DFF_PP0_ SCE ) ( u_core.u_control.halt$_DFF_PP0_ SCE )
      ( u_core.u_control.busy$_DFF_PP0_ SCE ) ( u_core.u_control.done$_DFF_PP0_ SCE ) ;
    - spare_017_low_0 ( spare_017_tielo_0 L_LO ) ( spare_017_flop CLK ) ( spare_017_flop D ) ( spare_017_flop SCD ) ( spare_017_flop SCE ) ;
END NETS
END DESIGN
