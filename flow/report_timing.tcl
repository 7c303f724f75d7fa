# Timing of a placed checkpoint in one mode

source [file dirname [info script]]/common.tcl

set mode $::env(MODE)
set sdc_file $::env(MODE_SDC)
open_stage 7_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
report_stage_timing 7_detail_place.$mode
