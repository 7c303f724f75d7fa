# Bad floorplan case: settings

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set membership_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set target_utilization 0.52
set utilization_tolerance 0.02
set keepout_size 250.0
set macro_halo 30.0
set lane_channel 300.0
set pad_order(north) {*core_clk *rst_n}
set pad_order(west) {*load_clk}
set pad_order(east) {*scan?0?*_in *scan?0?*_out}
set pad_order(south) {*south_vdd_0}
set scan_chains 2
set scan_cells {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set scan_in_pads {*scan?0?*_in *scan?1?*_in}
set scan_out_pads {*scan?0?*_out *scan?1?*_out}
set synchronizer_first_stage {*sync*.stage*}
set signal_layers Metal2-Metal5
set clock_layers Metal1-Metal5
set scan_enable_pad *u_pad_scan_en
set max_fanout 8
