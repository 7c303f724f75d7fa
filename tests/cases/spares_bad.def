VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN octans ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
ROW ROW_10 CoreSite 20160 37800 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 20160 79380 FS DO 500 BY 1 STEP 480 0 ;
COMPONENTS 28 ;
    - spare_001_flop sg13g2_sdfrbpq_1 + FIXED ( 40320 37800 ) N ;
    - spare_001_nand2_0 sg13g2_nand2_1 + FIXED ( 57120 37800 ) N ;
    - spare_001_nand2_1 sg13g2_nand2_1 + FIXED ( 59040 37800 ) N ;
    - spare_001_nor2_0 sg13g2_nor2_1 + FIXED ( 60960 37800 ) N ;
    - spare_001_nor2_1 sg13g2_nor2_1 + FIXED ( 62880 37800 ) N ;
    - spare_001_a21oi sg13g2_a21oi_1 + FIXED ( 64800 37800 ) N ;
    - spare_001_o21ai sg13g2_o21ai_1 + FIXED ( 67200 37800 ) N ;
    - spare_001_mux2 sg13g2_mux2_1 + FIXED ( 69600 37800 ) N ;
    - spare_001_inv sg13g2_inv_1 + FIXED ( 74400 37800 ) N ;
    - spare_001_buf sg13g2_buf_2 + FIXED ( 75840 37800 ) N ;
    - spare_001_tiehi sg13g2_tiehi + FIXED ( 78240 37800 ) N ;
    - spare_001_tielo_0 sg13g2_tielo + FIXED ( 80160 37800 ) N ;
    - spare_001_tielo_1 sg13g2_tielo + FIXED ( 82080 37800 ) N ;
    - spare_002_flop sg13g2_sdfrbpq_1 + FIXED ( 40320 79380 ) FS ;
    - spare_002_nand2_0 sg13g2_nand2_1 + FIXED ( 57120 79380 ) FS ;
    - spare_002_nand2_1 sg13g2_nand2_1 + FIXED ( 59040 79380 ) FS ;
    - spare_002_nor2_0 sg13g2_nor2_1 + FIXED ( 60960 79380 ) FS ;
    - spare_002_nor2_1 sg13g2_nor2_1 + FIXED ( 62880 79380 ) FS ;
    - spare_002_a21oi sg13g2_a21oi_1 + FIXED ( 64800 79380 ) FS ;
    - spare_002_o21ai sg13g2_o21ai_1 + FIXED ( 67200 79380 ) FS ;
    - spare_002_inv sg13g2_inv_1 + PLACED ( 74400 79380 ) FS ;
    - spare_002_buf sg13g2_buf_2 + FIXED ( 75840 79380 ) FS ;
    - spare_002_tiehi sg13g2_tiehi + FIXED ( 78240 79380 ) FS ;
    - spare_002_tielo_0 sg13g2_tielo + FIXED ( 80160 79380 ) FS ;
    - spare_002_tielo_1 sg13g2_tielo + FIXED ( 82080 79380 ) FS ;
    - u_core.u_control.eco_gate sg13g2_a22oi_1 + PLACED ( 100320 79380 ) FS ;
    - u_core.u_control.eco_sink sg13g2_buf_1 + PLACED ( 110400 79380 ) FS ;
    - u_core.u_loader.slew_buffer sg13g2_buf_1 + PLACED ( 197760 79380 ) FS ;
END COMPONENTS
NETS 9 ;
    - spare_001_high ( spare_001_tiehi L_HI ) ( spare_001_flop RESET_B ) ( spare_001_nand2_0 A ) ( spare_001_nand2_0 B )
      ( spare_001_nand2_1 A ) ( spare_001_nand2_1 B ) ( spare_001_nor2_0 A ) ( spare_001_nor2_0 B ) ( spare_001_nor2_1 A ) + USE SIGNAL ;
    - spare_001_low_0 ( spare_001_tielo_0 L_LO ) ( spare_001_flop CLK ) ( spare_001_flop D ) ( spare_001_flop SCD ) ( spare_001_flop SCE )
      ( spare_001_nor2_1 B ) ( spare_001_a21oi A1 ) ( spare_001_a21oi A2 ) ( spare_001_a21oi B1 ) + USE SIGNAL ;
    - spare_001_low_1 ( spare_001_tielo_1 L_LO ) ( spare_001_o21ai A1 ) ( spare_001_o21ai A2 ) ( spare_001_o21ai B1 )
      ( spare_001_mux2 A0 ) ( spare_001_mux2 A1 ) ( spare_001_mux2 S ) ( spare_001_inv A ) ( spare_001_buf A ) + USE SIGNAL ;
    - spare_002_high ( spare_002_tiehi L_HI ) ( spare_002_flop RESET_B ) ( spare_002_nand2_0 A ) ( spare_002_nand2_0 B ) ( spare_002_nand2_1 A ) + USE SIGNAL ;
    - spare_002_low_0 ( spare_002_tielo_0 L_LO ) ( spare_002_flop CLK ) ( spare_002_flop D ) ( spare_002_flop SCD ) ( spare_002_flop SCE )
      ( spare_002_nor2_0 A ) ( spare_002_nor2_0 B ) ( spare_002_nor2_1 A ) ( spare_002_a21oi A1 ) ( spare_002_a21oi A2 ) + USE SIGNAL ;
    - spare_002_low_1 ( spare_002_tielo_1 L_LO ) ( spare_002_a21oi B1 ) ( spare_002_o21ai A1 ) ( spare_002_o21ai A2 ) ( spare_002_o21ai B1 )
      ( spare_002_inv A ) ( spare_002_buf A ) + USE SIGNAL ;
    - eco_select ( u_core.u_control.eco_gate Y ) ( spare_002_nand2_1 B ) + USE SIGNAL ;
    - eco_fix ( spare_002_nand2_1 Y ) ( u_core.u_control.eco_sink A ) + USE SIGNAL ;
    - spare_001_inv_y ( spare_001_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
