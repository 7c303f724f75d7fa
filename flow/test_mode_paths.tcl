# Worst test-mode paths by domain pair

source [file dirname [info script]]/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
read_kit $corner
if {[info exists ::env(LAYOUT_DEF)]} {
  read_def $::env(LAYOUT_DEF)
} else {
  read_db $flow_dir/$::env(STAGE).odb
}
set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc_file] octans_$mode.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Test mode paths: $mode at $corner, $parasitics"

# Sort the registers by the clock branch that reaches them
# Walk forward from each test clock mux, through buffers, inverters and clock
# gates, and count inversions. Every other register is in the core domain.
proc clock_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    switch -glob $master {
      sg13g2_buf_* - sg13g2_dlygate* {
        set next [[$inst findITerm X] getNet]
        lappend sinks {*}[clock_sinks $next $inverted]
      }
      sg13g2_inv_* {
        set next [[$inst findITerm Y] getNet]
        lappend sinks {*}[clock_sinks $next [expr {!$inverted}]]
      }
      sg13g2_*lgcp_* {
        if {$pin eq "CLK"} {
          lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet] $inverted]
        }
      }
      default {
        if {$pin in {CLK GATE GATE_N}} {
          lappend sinks [list [plain_name $inst] $inverted]
        }
      }
    }
  }
  return $sinks
}
set domains [dict create]
foreach {domain mux} {load *u_load_clock_mux.u_cell spi *u_spi_clock_mux.u_cell} {
  set inst [lindex [instances_of [list $mux]] 0]
  foreach sink [clock_sinks [[$inst findITerm X] getNet] 0] {
    lassign $sink name inverted
    dict set domains $name [expr {$inverted ? "${domain}_inverted" : $domain}]
  }
}
set lockups {}
set groups [dict create core {} load {} load_inverted {} spi {} spi_inverted {}]
foreach cell [all_registers] {
  set name [get_full_name $cell]
  if {[string match scan_lockup_* $name]} {
    lappend lockups $cell
  } elseif {[dict exists $domains $name]} {
    dict lappend groups [dict get $domains $name] $cell
  } else {
    dict lappend groups core $cell
  }
}
dict for {group cells} $groups {
  puts [format "Test mode paths: %-14s %5d registers" $group [llength $cells]]
}
foreach group {core load spi} {
  if {[llength [dict get $groups $group]] == 0} {
    puts "Test mode paths: FAIL no register found in the $group domain"
    exit 1
  }
}
puts [format "Test mode paths: %-14s %5d latches" lockup [llength $lockups]]

# Report the worst setup and hold path of each class
set classes {
  {core to load} core {load load_inverted}
  {core to SPI} core {spi spi_inverted}
  {load to core} {load load_inverted} core
  {SPI to core} {spi spi_inverted} core
  {load to SPI} {load load_inverted} {spi spi_inverted}
  {SPI to load} {spi spi_inverted} {load load_inverted}
  {into inverted-clock registers} {core load spi} {spi_inverted load_inverted}
  {out of inverted-clock registers} {spi_inverted load_inverted} {core load spi}
}
proc cells_of {names} {
  global groups
  set cells {}
  foreach name $names {
    lappend cells {*}[dict get $groups $name]
  }
  return $cells
}
set out [open $report_file w]
puts $out "# Worst $mode paths at $corner, $parasitics"
puts $out "class\tcheck\tslack_ns\tstartpoint\tendpoint"
proc worst {class check args} {
  global out
  set paths [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $out "$class\t$check\tnone\t-\t-"
    puts [format "Test mode paths: %-34s %-8s no path" $class $check]
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out "$class\t$check\t[format %.4f $slack]\t$start\t$end"
  puts [format "Test mode paths: %-34s %-8s %8.3f ns  %s -> %s" $class $check $slack $start $end]
}
foreach {class from to} $classes {
  set from_cells [cells_of $from]
  set to_cells [cells_of $to]
  if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
    puts $out "$class\tsetup\tnone\t-\t-"
    puts $out "$class\thold\tnone\t-\t-"
    continue
  }
  foreach check {setup hold} {
    worst $class $check -from $from_cells -to $to_cells
  }
}

# Add the lock-up latches, the reset pins and the scan enable
foreach check {setup hold} {
  worst {into lock-up latches} $check -to $lockups
  worst {out of lock-up latches} $check -from $lockups
  worst {from scan_en} $check -from [get_ports scan_en]
}
set reset_pins [get_pins -of_objects [all_registers] -filter "name == RESET_B"]
foreach check {setup hold} {
  set name [expr {$check eq "setup" ? "recovery" : "removal"}]
  worst "reset pins ($name)" $check -to $reset_pins
}
foreach check {setup hold} {
  worst {whole mode} $check
}
close $out
puts "Test mode paths: wrote $report_file"
