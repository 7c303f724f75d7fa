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

# Pad the late branch of the scan enable tree until its hold check holds
# The registers on an inverted clock take their scan enable from a branch of
# their own (flow/scan_enable_tree.tcl), which meets their clock at the fast
# corner only with delay. The tree's nets are kept as drawn, so no repair pads
# it: delay cells go in before the branch's root buffer, beside it, until the
# worst hold slack of those pins clears the margin with room for the routed
# wires. Placement estimates, before the global routes, read the tree's long
# nets about 0.6 ns slow at the fast corner, so this is done here. The delay
# cells are held too, since the repairs would size them down to plain buffers.
proc worst_early_slack {pins} {
  estimate_parasitics -global_routing
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set block [ord::get_db_block]
set late_root [$block findInst $scan_enable_late_root]
if {$late_root ne "NULL"} {
  set late_pins {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm CLK] ne "NULL" && [on_inverted_clock $inst]} {
      lappend late_pins [get_pins "[$inst getName]/SCE"]
    }
  }
  set root_pin [get_pins "[$late_root getName]/A"]
  set box [$late_root getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set late_cells 0
  set before [worst_early_slack $late_pins]
  while {[worst_early_slack $late_pins] < $hold_margin + $scan_enable_hold_room && $late_cells < 8} {
    set input [get_nets [[[$late_root findITerm A] getNet] getName]]
    unset_dont_touch $input
    set delay [insert_buffer -buffer_cell $reset_delay_cell -load_pins $root_pin -location [list $root_x $root_y] \
      -buffer_name scan_enable_late_delay -net_name scan_enable_late_delay]
    set_dont_touch $delay
    set_dont_touch $input
    set_dont_touch [get_nets [[[$late_root findITerm A] getNet] getName]]
    incr late_cells
  }
  puts [format "Global route: %d delay cells before the late scan enable branch of %d pins, hold slack %.3f to %.3f ns" \
    $late_cells [llength $late_pins] $before [worst_early_slack $late_pins]]
}

repair_design
# Change only the cells of paths under the margin
# Sized all together here, the cells of paths that met grew by 0.3 points of
# utilization in revision B and took the routed layout over the 52.5% ceiling.
repair_timing -setup -setup_margin $setup_margin -few_cells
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
