# Port path slacks of the routed layout

source [file dirname [info script]]/common.tcl

set mode $::env(MODE)
set report $::env(REPORT)
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]

# Open the ECO result with the mode's constraints at both corners
set ::clock_tree_built 1
set sdc_file [file join [file dirname $sdc_file] octans_$mode.sdc]
open_stage 11_eco 1 {slow fast}
set_propagated_clock [all_clocks]

# Time the routed wires as the flow does, or with sign-off's parasitics
if {$spef_dir eq ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  extract_routed_parasitics
  set source "flow extraction"
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $spef_dir [dict get $corners $corner stdcell].spef]
  }
  set source "SPEF from $spef_dir"
}
puts "Port correlation: $mode, $source"

# Skip the clock inputs, whose paths are the clocks themselves
set clock_ports {}
foreach clock [all_clocks] {
  foreach source_pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $source_pin]
  }
}

# Write the worst slack of every path that starts or ends at a port
set output [open $report w]
puts $output "# mode\tcorner\tcheck\tdirection\tport\tslack_ns\t$source"
set written 0
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$direction eq "input"} {
        if {$name in $clock_ports} {
          continue
        }
        set ends [find_timing_paths -from $port -path_delay $side -scene $corner -group_path_count 1]
      } elseif {$direction eq "output"} {
        set ends [find_timing_paths -to $port -path_delay $side -scene $corner -group_path_count 1]
      } else {
        continue
      }
      set worst ""
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        puts $output [format "%s\t%s\t%s\t%s\t%s\t%.3f" $mode $corner $check $direction $name $worst]
        incr written
      }
    }
  }
}
close $output
if {$written == 0} {
  puts "Port correlation: FAIL no port path found in $mode"
  exit 1
}
puts "Port correlation: $written port paths written to $report"
