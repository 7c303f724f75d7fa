# Global route

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 8_cts 0 {slow fast}
read_sdc -mode func $sdc_file

# Time the test modes beside func
read_test_modes

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and judge congestion
global_route -guide_file $flow_dir/9_global_route.guide \
  -congestion_report_file $flow_dir/9_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 9_global_route.before_repair

# Repair setup, and hold in every mode at both corners, then route what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/9_global_route.incremental.rpt

# Protect long nets with diodes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $flow_dir/9_global_route.placement.rpt
check_antennas -report_file $flow_dir/9_global_route.antenna.rpt
global_connect

estimate_parasitics -global_routing
report_stage_timing 9_global_route
foreach scene [get_scenes] {
  puts [format "Timing: 9_global_route scene %s setup %.3f ns, hold %.3f ns" [get_name $scene] \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_design_area

save_stage 9_global_route
