# Octans synthesis

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Libraries at the slow corner, cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach memory $memories {
  read_liberty $sram_dir/lib/${memory}_slow_1p08V_125C.lib
}

# Wires from the technology, not a wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef -library $sram_dir/lef/$memory.lef
}

# Cells left to layout or to the wrappers
# Pads are placed by the RTL alone. The kit's clock gates are instantiated by
# the clock gate wrapper, and scan flops are swapped in after the floorplan.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# Turn register enables into clock gates with a test enable, which the scan
# step ties to scan_en. The library bars the cell, which naming it here lifts.
set_clock_gating -cells sg13g2_slgcp_1

# Keep registers as written, for the RTL check and the scan chains
set_register_policy keep
set_design_rules -same_polarity -keep_macros

read_rtl -top octans {*}$rtl_files
read_sdc $sdc_file


# Keep the scan pads, whose core pins are unread until the chains are stitched
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]

# Keep the always-on clock gate, whose enable is tied high
set_dont_touch [get_cells -hierarchical *u_always_on_clock_gate*]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/octans.v
