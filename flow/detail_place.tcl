# Repair and detailed placement

source [file dirname [info script]]/common.tcl

open_stage 6_scan_stitch
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give each tied pin its own tie cell beside it
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]

# Build the scan enable tree
source [file dirname [info script]]/scan_enable_tree.tcl

# Buffer the other high fanout nets, and repair slew and load
estimate_parasitics -placement
repair_design

# Place the spare cells among the cells placed so far, each group on its own ties
source [file dirname [info script]]/spare_cells.tcl

detailed_placement

# Repair setup on the placed wires, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $flow_dir/7_detail_place.placement.rpt
global_connect

# Report timing, constraint gaps and area
estimate_parasitics -placement
report_stage_timing 7_detail_place
check_setup -verbose > $flow_dir/7_detail_place.check_setup.rpt
report_design_area

save_stage 7_detail_place

# Write the netlist for the equivalence check, without bond pads and pad ring fillers
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $flow_dir/7_detail_place.v
