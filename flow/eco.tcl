# Timing ECO on the routed layout

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 10_detail_route 0 {slow fast}
read_sdc -mode func $sdc_file

# Time the test modes beside func
read_test_modes

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires
extract_routed_parasitics
report_stage_timing 11_eco.routed
foreach scene [get_scenes] {
  puts [format "Timing: 11_eco.routed scene %s setup %.3f ns, hold %.3f ns" [get_name $scene] \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/11_eco.routed.limits.rpt

# Repair the last slew, load and setup misses, and hold in every mode
# Fillers come out first, so that new cells find room, and the touched nets
# are routed again from what is left of their wires.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -few_cells
repair_timing -hold -hold_margin $hold_margin

# Repair the slew of the hold repair's delay cells, 10% under each limit
# A delay cell that hold repair put before a membership SRAM data pin of
# revision B drove it at 0.634 ns against its limit of 0.595 ns in sign-off.
set eco_slew_margin 10
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -output_drc $flow_dir/11_eco.drc.rpt -verbose 1

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $flow_dir/11_eco.placement.rpt
detailed_route -check_only -output_drc $flow_dir/11_eco.check.rpt
check_antennas -report_file $flow_dir/11_eco.antenna.rpt

# Time the result
extract_routed_parasitics
report_stage_timing 11_eco
foreach scene [get_scenes] {
  puts [format "Timing: 11_eco scene %s setup %.3f ns, hold %.3f ns" [get_name $scene] \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/11_eco.limits.rpt
report_design_area

save_stage 11_eco
write_def $flow_dir/final.def
