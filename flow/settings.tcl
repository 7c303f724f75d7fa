# Octans layout settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set membership_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set site CoreSite

# Corners by the end of each library's file name
set corners {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
  typical {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
}

# Floorplan
# The die is the frozen outline of the specification's limits, a square of
# 2,680 um, which puts the routed cells and SRAMs at 52% of the core less the
# keep-out.
set die_size 2680.0
set target_utilization 0.52
set utilization_tolerance 0.005
set keepout_size 250.0
# Rows stop this far short of the keep-out so that the core ring can follow the notch.
set notch_band 20.0
set pad_ring_offset 140.0
set ring_space 38.5
set pad_corner sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70
set bond_pad_offset {5.0 -70.0}
set pad_keepout_clearance 60.0
set port_layer Metal5
set west_signal_pitch 90.0

# Pads by edge, north and south from west to east, east and west from north to south
set pad_order(north) {
  *north_iovdd *north_vdd_0 *spi_sclk *spi_cs_n *spi_mosi *spi_miso *north_vss_0
  *core_clk *north_vdd_1 *rst_n *done *irq *north_vss_1 *north_iovss
}
set pad_order(west) {
  *west_iovdd *west_vdd *load_ready *load_valid
  *load_data?7?* *load_data?6?* *load_data?5?* *load_data?4?* *load_clk
  *load_data?3?* *load_data?2?* *load_data?1?* *load_data?0?* *load_last
  *west_vss *west_iovss
}
set pad_order(east) {
  *east_iovdd *test_mode *scan_en
  *scan?0?*_in *scan?1?*_in *scan?2?*_in *scan?3?*_in
  *scan?0?*_out *scan?1?*_out *scan?2?*_out *scan?3?*_out
  *east_vdd *east_vss *east_iovss
}
set pad_order(south) {
  *south_iovdd *south_vdd_0 *south_vss_0 *south_vdd_1 *south_vss_1 *south_iovss
}
set west_center_pad *load_clk

# Cell strips beside the pads
set strip_width 80.0
set west_strip_cells {*u_load_capture.* *u_load_fifo.*write* *u_status_out.* *u_load_clock_gate.*}
set north_strip_cells {*u_reset_control.*}
# The SPI logic stays over its own pads, since spi_cs_n also releases its
# reset and leaves little time for wire before the first spi_sclk edge.
set spi_strip_cells {*u_spi_slave.*}
set spi_pads {*spi_sclk *spi_cs_n *spi_mosi *spi_miso}
set spi_strip_margin 100.0

# Macros
set macro_halo 30.0
set lane_channel 318.0
set membership_channel 80.0
set spine_width 350.0
set south_space 60.0

# Power grid
set ring_layers {TopMetal1 TopMetal2}
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0
# Supply pad stubs reach this far past the pads' core edge, onto their rails
set pad_stub_width 20.0
set pad_rail_depth {VDD 38.5 VSS 20.0}

# Scan
set scan_chains 4
set scan_cells {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}
set lockup_cell sg13g2_dllrq_1
set test_clock_gate sg13g2_slgcp_1
set scan_in_pads {*scan?0?*_in *scan?1?*_in *scan?2?*_in *scan?3?*_in}
set scan_out_pads {*scan?0?*_out *scan?1?*_out *scan?2?*_out *scan?3?*_out}
set scan_enable_pad *u_pad_scan_en
set test_mode_pad *u_pad_test_mode
set scan_out_gate_cell sg13g2_and2_1
set max_fanout 8
# The tree's last drivers take one load fewer, so that an ECO register can join a chain
set scan_enable_leaf_fanout 7
# Scan enable tree from the flops up: small buffers at the pins, larger ones above
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Late branch of the registers on an inverted clock: its root buffer and net
set scan_enable_late_root scan_enable_late_root
set scan_enable_late_net scan_enable_late
# Hold slack beyond the margin that the global route stage gives that branch on its routes
set scan_enable_hold_room 0.2
set synchronizer_first_stage {*sync*.stage*}

# Placement
# Pads and the kit's clock gates are placed by the RTL alone, every flop is a
# scan flop by now, and the kit's own flow bars the strong reset flop.
set layout_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_2}
set place_density 0.52
# The spine beside each pair's lower bank, where the lane channel's wires turn
# down, takes cells only up to this density, from the bank's halo to half the
# mouth height above its top edge.
set mouth_width 120.0
set mouth_height 120.0
set mouth_density 25
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Spare cells
# One group holds a register and five gates in two rows, each input on one of
# the group's two ties, eight pins to a tie (the kit's fanout limit). Groups
# reach every cell within spare_radius, and the host units' cells within
# spare_host_radius.
set spare_prefix spare_
set spare_kinds {
  flop sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 mux2 sg13g2_mux2_1
  inv sg13g2_inv_1 tiehi sg13g2_tiehi tielo sg13g2_tielo
}
set spare_ties {
  high {tiehi L_HI {flop RESET_B nand2 A nand2 B a21oi A1 a21oi A2 a21oi B1 mux2 A1 inv A}}
  low {tielo L_LO {flop CLK flop D flop SCD flop SCE nor2 A nor2 B mux2 A0 mux2 S}}
}
set spare_row_width 17.0
set spare_radius 100.0
set spare_margin 4.0
# Rows this near a placed cell count as cells, since later repairs put buffers there
# At 30 um, a buffer that revision B's repair put before the done pad lay 115 um
# from the nearest spare NAND.
set spare_reach 40.0
set spare_host_units {u_core.u_control. u_core.u_loader. u_core.u_spi_slave.}
set spare_host_radius 80.0
set spare_search 20.0
# Groups keep this far off the wires of the worst register paths at placement
set spare_path_count 600
set spare_path_slack 2.0
set spare_path_clearance 5.0

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
# Root-level gates and taps stand this far apart round the hub, to leave room for their wires
set gate_pitch 30.0
set root_gate_columns 4
set trunk_pitch 250.0
# The test clock muxes' spur takes fewer, farther buffers than the trunk, since
# every stage of it makes the load domain later in shift against the core: two
# strong buffers to each mux, each driving a wire of up to 700 um
set spur_pitch 700.0
set core_clock_pad *u_pad_core_clk
set root_gates {*u_lane_clock_gate.u_cell *u_membership_clock_gate.u_cell *u_always_on_clock_gate.u_cell
  *u_host_clock_gate.u_cell *u_run_clock_gate.u_cell *u_bist_unit_clock_gate.u_cell *u_bist_clock_gate.u_cell}
# Taps of the hub by group, at these steps of gate_pitch from it, none above the fanout limit
set hub_taps {west -4 0 east 4 0 bist_west -3 -3 bist_east 3 -3 centre 0 -3 rest 0 4}
set run_gate_pattern *u_run_clock_gate.u_cell
set test_clock_mux_cells {*u_load_clock_mux.u_cell *u_spi_clock_mux.u_cell}
# The SPI test clock mux stands this far from the lower east corner of the SPI
# strip, the strip's end nearest the hub, and stays there from global placement on
set spi_clock_mux_cell *u_spi_clock_mux.u_cell
set spi_clock_mux_offset {-30.0 -12.0}
set always_on_gate_cell *u_always_on_clock_gate.u_cell
# Gates whose branches hold only SRAM clock pins, and the cells of the delay chains before them
set sram_gate_cells {*u_membership_clock_gate.u_cell *u_bist_clock_gate.u_cell}
set chain_buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set load_gate_cells {*u_load_clock_gate.u_cell *u_entry_clock_gate.u_cell}
set load_domain_cells {*u_load_capture.* *u_load_fifo.* *u_status_out.* *u_reset_control.u_load_*}
set accept_registers {u_core.u_accept.*}
set cluster_size 8
set cluster_diameter 60.0
set max_clock_skew 0.15
# Hold slack that every repair leaves. Sign-off read release 1.3's hold 0.007 ns
# below the flow's last figure, so 0.05 ns keeps a margin at sign-off with
# fewer delay cells than the 0.1 ns of release 1.3 (52.69% against 52.32%
# utilization in the trials of revision B).
set hold_margin 0.05
set reset_delay_cell sg13g2_dlygate4sd3_1
set spi_release_pad *u_pad_spi_cs_n
set frozen_reset_pads {*u_pad_rst_n *u_pad_spi_cs_n}
# Modes timed beside func from the tree on, each by its own constraints file
set test_modes {bist shift capture}

# Global route
# Metal2 and Metal3 give up the most capacity, since pin access crowds them and
# a crowded Metal2 slows detailed routing most.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# Sign-off read release 1.3's setup 0.07 ns below the flow's last figure, so
# repairing to 0.30 ns leaves the 0.20 ns goal of sign-off's configuration
# with 0.03 ns to spare.
set setup_margin 0.30

# Detailed route and fill
# Decap cells break the kit's rule M1.b, so the rows are filled with plain fillers.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_bottom Metal2
set route_top Metal5

# ECO
set extraction_rules rcx_patterns.rules

# Parasitics
# Resistance of one via cut in ohms, as the technology LEF and sign-off give it.
# The platform's RC script sets a tenth of these, and the router's extraction
# takes them from there.
set via_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# Capacitance against the nominal extraction rules, by corner, as sign-off times them
set capacitance_scale {slow 1.12 fast 0.88 typical 1.0}
