# Clock arrival at every sink of a checkpoint

source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
set corner $::env(CORNER)
open_stage $stage 1 $corner
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Find the output pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin up to its pad, noting the gate or branch root nearest the pad
# A test clock mux passes its functional input, as in the functional modes.
proc trace_clock {iterm} {
  global branch_roots root_gates
  set branch ""
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $branch $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $branch $inverted]
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    foreach pattern $branch_roots {
      if {[string match $pattern $name]} {
        set branch $name
      }
    }
    if {$branch eq "" && [string match core_clk_tap_* $name]} {
      set branch $name
    }
    switch -glob $master {
      sg13g2_IOPad* { return [list $name $branch $inverted] }
      sg13g2_*lgcp_* {
        foreach pattern $root_gates {
          if {[string match $pattern $name]} {
            set branch $name
          }
        }
        set input CLK
      }
      sg13g2_inv_* { set input A; set inverted [expr {!$inverted}] }
      sg13g2_mux2_* { set input A0 }
      default { set input A }
    }
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      return [list $name $branch $inverted]
    }
    set net [$next getNet]
  }
  error "clock of [plain_name [$iterm getInst]] is deeper than 64 cells"
}

# Write one line a sink: pad, branch, inversion, instance, late and early arrival of the active edge
set branch_roots {core_clk_accept* *u_load_clock_mux.u_cell *u_spi_clock_mux.u_cell}
set output [open $flow_dir/$stage.clock.$corner.tsv w]
puts $output "pad\tbranch\tinverted\tsink\tlate_ns\tearly_ns"
set count 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set db_inst [[ord::get_db_block] findInst $inst_name]
  if {$db_inst eq "NULL"} {
    set db_inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
  lassign [trace_clock $iterm] pad branch inverted
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    continue
  }

  # Count a sink on the inverted clock from the falling edge
  if {$inverted} {
    set half [expr {[get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
    set late [expr {$late - $half}]
    set early [expr {$early - $half}]
  }
  puts $output [join [list $pad $branch $inverted [get_full_name $pin] $late $early] "\t"]
  incr count
}

# Add the clock inputs of the root-level gates, which must see the trunk at one delay
foreach inst [instances_of $root_gates] {
  set pin [get_pins "[$inst getName]/CLK"]
  lassign [trace_clock [$inst findITerm CLK]] pad branch inverted
  puts $output [join [list $pad "root gate input" 0 [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
}
close $output
puts "Clock report: $count sinks of $stage at $corner written"
