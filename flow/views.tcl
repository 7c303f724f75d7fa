# Hand-off views of the final layout, one view a session

source [file dirname [info script]]/common.tcl

set view $::env(VIEW)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set views_dir $::env(VIEWS_DIR)
set ::clock_tree_built 1
open_stage 11_eco 1 $corner
set_propagated_clock [all_clocks]

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $views_dir/octans.lef
  }
  netlist {
    write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $views_dir/octans.v
  }
  sdc {
    write_sdc -map_hpins $views_dir/octans.sdc
  }
  spef {
    extract_parasitics -ext_model_file $platform_dir/$extraction_rules
    write_spef $views_dir/octans.spef
  }
  liberty {
    # Take the board's driver off the inputs, which the model's arcs would
    # otherwise count in, and time the extracted wires of this corner alone.
    set_drive 0 [all_inputs]
    extract_parasitics -for_timing -ext_model_file $platform_dir/$extraction_rules
    set names [dict get $corners $corner]
    write_timing_model -library_name octans_[dict get $names stdcell] -cell_name octans \
      $views_dir/octans_[dict get $names stdcell].lib
  }
  default {
    error "unknown view $view"
  }
}
