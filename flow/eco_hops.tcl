# Scan hops of an ECO register

source [file dirname [info script]]/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
read_kit $corner
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc_file] octans_$mode.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "ECO hops: $mode at $corner, SPEF $::env(SPEF)"

# Find the register and the flop after it on its chain
set register $::env(REGISTER)
set after ""
set chains [open $::env(CHAINS)]
set previous ""
while {[gets $chains line] >= 0} {
  if {[lindex $line 2] ne "flop"} {
    continue
  }
  set flop [lindex $line 3]
  if {$previous eq $register} {
    set after $flop
  }
  set previous $flop
}
close $chains
if {$after eq ""} {
  puts "ECO hops: FAIL $register has no flop after it in $::env(CHAINS)"
  exit 1
}

# Report setup and hold at each new endpoint
set report [open $::env(REPORT) w]
foreach pin [list $register/SCD $after/SCD $register/SCE] {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    puts "ECO hops: FAIL no pin $pin"
    exit 1
  }
  set row [list $mode $corner $pin]
  foreach delay {max min} {
    set paths [find_timing_paths -to $found -path_delay $delay]
    if {[llength $paths] == 0} {
      lappend row untimed
    } else {
      lappend row [format %.3f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $report [join $row \t]
  puts "ECO hops: [join $row { }]"
}
close $report
