# Written by eco/eco1/connections.py from build/eco1/flow/final.def
used spare_146_flop
used spare_146_mux2
used spare_146_a21oi
used spare_146_inv
used spare_109_nor2
used spare_109_nand2
used spare_109_mux2
used spare_010_nand2
used spare_010_nor2
pin spare_010_nand2/A eco1_read_idle
pin spare_010_nand2/B eco1_irq_enable_2
pin spare_010_nand2/Y eco1_read_enable_n
pin spare_010_nor2/A eco1_read_address_n
pin spare_010_nor2/B eco1_read_enable_n
pin spare_010_nor2/Y eco1_read_bit
pin spare_109_mux2/A0 _24429_
pin spare_109_mux2/A1 spare_109_high
pin spare_109_mux2/S eco1_read_bit
pin spare_109_mux2/X eco1_read_data_2_next
pin spare_109_nand2/A _19282_
pin spare_109_nand2/B net3411
pin spare_109_nand2/Y eco1_read_address_n
pin spare_109_nor2/A net15150
pin spare_109_nor2/B net3129
pin spare_109_nor2/Y eco1_read_idle
pin spare_146_a21oi/A1 u_core.u_control.packet_error
pin spare_146_a21oi/A2 eco1_irq_enable_2
pin spare_146_a21oi/B1 _19946_
pin spare_146_a21oi/Y eco1_irq_next_n
pin spare_146_flop/CLK clknet_leaf_60__00713_
pin spare_146_flop/D eco1_irq_enable_2_next
pin spare_146_flop/Q eco1_irq_enable_2
pin spare_146_flop/RESET_B net12782
pin spare_146_flop/SCD spare_146_low
pin spare_146_flop/SCE spare_146_low
pin spare_146_inv/A eco1_irq_next_n
pin spare_146_inv/Y eco1_irq_next
pin spare_146_mux2/A0 eco1_irq_enable_2
pin spare_146_mux2/A1 net8478
pin spare_146_mux2/S _19283_
pin spare_146_mux2/X eco1_irq_enable_2_next
net _19282_ _44307_/Y _44308_/B_N _49124_/A2 _49303_/A _49327_/A1 spare_109_nand2/A
net _19283_ _44308_/Y _44309_/A _44310_/B2 _44312_/B2 spare_146_mux2/S
net _19946_ _44970_/Y spare_146_a21oi/B1
net _24429_ _49453_/Y spare_109_mux2/A0
net clknet_leaf_60__00713_ clkbuf_leaf_60__00713_/X spare_146_flop/CLK u_core.u_control.bist_done_seen$_DFF_PN0_/CLK u_core.u_control.bist_source$_DFF_PN0_/CLK u_core.u_control.interrupt_enable[0]$_DFFE_PN0P_/CLK
net eco1_irq_enable_2 spare_010_nand2/B spare_146_a21oi/A2 spare_146_flop/Q spare_146_mux2/A0
net eco1_irq_enable_2_next spare_146_flop/D spare_146_mux2/X
net eco1_irq_next spare_146_inv/Y u_core.u_control.irq$_DFF_PN0_/D
net eco1_irq_next_n spare_146_a21oi/Y spare_146_inv/A
net eco1_read_address_n spare_010_nor2/A spare_109_nand2/Y
net eco1_read_bit spare_010_nor2/Y spare_109_mux2/S
net eco1_read_data_2_next spare_109_mux2/X u_core.u_control.reg_read_data[2]$_DFFE_PN0P_/D
net eco1_read_enable_n spare_010_nand2/Y spare_010_nor2/B
net eco1_read_idle spare_010_nand2/A spare_109_nor2/Y
net net12782 load_slew12781/X load_slew14515/A spare_146_flop/RESET_B
net net15150 hold15374/X spare_109_nor2/A u_core.u_spi_slave.reg_write_data[6]$_DFFE_PN0P_/SCD
net net3129 _28614_/A1 _28872_/B _49306_/B _49569_/A2 _49981_/A2 _50371_/A rebuffer3129/X spare_109_nor2/B
net net3411 _26315_/B_N _26959_/B rebuffer3411/X spare_109_nand2/B
net net8478 _44323_/B _48344_/A rebuffer8478/X spare_146_mux2/A1 u_core.u_control.g_schedule[8].word[2]$_DFFE_PN0P_/D u_core.u_control.knee[2]$_DFFE_PN0P_/D u_core.u_control.seed[2]$_DFFE_PN0P_/D u_core.u_control.size[2]$_DFFE_PN0P_/D
net spare_010_high spare_010_a21oi/A1 spare_010_a21oi/A2 spare_010_a21oi/B1 spare_010_flop/RESET_B spare_010_inv/A spare_010_mux2/A1 spare_010_tiehi/L_HI
net spare_010_low spare_010_flop/CLK spare_010_flop/D spare_010_flop/SCD spare_010_flop/SCE spare_010_mux2/A0 spare_010_mux2/S spare_010_tielo/L_LO
net spare_109_high spare_109_a21oi/A1 spare_109_a21oi/A2 spare_109_a21oi/B1 spare_109_flop/RESET_B spare_109_inv/A spare_109_mux2/A1 spare_109_tiehi/L_HI
net spare_109_low spare_109_flop/CLK spare_109_flop/D spare_109_flop/SCD spare_109_flop/SCE spare_109_tielo/L_LO
net spare_146_high spare_146_nand2/A spare_146_nand2/B spare_146_tiehi/L_HI
net spare_146_low spare_146_flop/SCD spare_146_flop/SCE spare_146_nor2/A spare_146_nor2/B spare_146_tielo/L_LO
net u_core.u_control.packet_error _44986_/A2 _49724_/B1 spare_146_a21oi/A1 u_core.u_control.packet_error$_DFF_PN0_/Q u_core.u_control.run_cycles[1]$_DFFE_PN0P_/SCD
