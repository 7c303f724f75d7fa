# Hand-off views of the final layout

source [file dirname [info script]]/common.tcl

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set ::clock_tree_built 1

# Copy a mode's constraints without the board's driving cell
# write_timing_model counts the driving cell into every arc of the model, so
# the model would carry the board's buffer twice once it is placed in a board
# or package timing run that drives the ports itself.
proc constraints_without_driver {target_dir} {
  global constraints_dir
  file mkdir $target_dir
  set dropped 0
  foreach source [glob $constraints_dir/*.sdc] {
    set input [open $source]
    set output [open [file join $target_dir [file tail $source]] w]
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
      }
      puts $output $line
    }
    close $input
    close $output
  }
  if {$dropped == 0} {
    error "no set_driving_cell line found in $constraints_dir"
  }
  puts "views: dropped $dropped set_driving_cell line(s) for the timing model"
}

switch $view {
  lef {
    open_stage 11_eco 0 $corner
    write_abstract_lef -bloat_occupied_layers $views_dir/octans.lef
  }
  netlist {
    open_stage 11_eco 0 $corner
    set physical_only {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*}
    write_verilog -remove_cells $physical_only $views_dir/octans.v
    write_verilog -include_pwr_gnd -remove_cells $physical_only $views_dir/octans_pg.v
  }
  sdc {
    open_stage 11_eco 0 $corner
    read_sdc $constraints_dir/octans_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $views_dir/octans_$mode.sdc
  }
  spef {
    # Extract once and scale the capacitance for slow and fast
    # The kit ships one set of extraction rules. Sign-off reads slow with max
    # and fast with min capacitance, 12% either side of nominal with the
    # resistance unchanged, so the SPEF of each corner differs only in C_UNIT.
    # This step runs in OpenROAD from the DEF, whose extraction is sign-off's;
    # the router's own gave about 5% more capacitance and 150 ps less setup
    # slack at the slow corner.
    read_kit slow
    read_def $::env(FINAL_DEF)
    extract_parasitics -ext_model_file $platform_dir/$extraction_rules
    set nominal $views_dir/octans_nominal.spef
    write_spef $nominal
    foreach {name scale} {slow 1.12 typical 1.0 fast 0.88} {
      set names [dict get $corners $name]
      write_corner_spef $nominal $views_dir/octans_[dict get $names stdcell].spef $scale
      puts "views: SPEF of $name with capacitance times $scale"
    }
    file delete $nominal
  }
  liberty {
    open_stage 11_eco 0 $corner
    set names [dict get $corners $corner]
    set model_constraints $views_dir/liberty_constraints
    constraints_without_driver $model_constraints
    read_sdc $model_constraints/octans_$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $views_dir/octans_[dict get $names stdcell].spef
    write_timing_model -library_name octans_[dict get $names stdcell] -cell_name octans \
      $views_dir/octans_[dict get $names stdcell].lib
  }
  default {
    error "unknown view $view"
  }
}
