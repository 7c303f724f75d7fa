# Global placement

source [file dirname [info script]]/common.tcl

open_stage 4_grid
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage_timing 5_global_place

save_stage 5_global_place
