# Detailed route

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 9_global_route 1 {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the guides of the global route
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -output_drc $flow_dir/10_detail_route.drc.rpt -verbose 1

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $flow_dir/10_detail_route.placement.rpt

# Count what the router left
detailed_route -check_only -output_drc $flow_dir/10_detail_route.check.rpt
check_antennas -report_file $flow_dir/10_detail_route.antenna.rpt

save_stage 10_detail_route
