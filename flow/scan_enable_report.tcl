# Scan enable tree of the routed layout

source [file dirname [info script]]/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_eco"}]
set corner $::env(CORNER)

# Read the layout, the shift constraints and the parasitics
# Shift is the one mode that times scan_en as an input.
read_kit $corner
if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
  read_def $::env(LAYOUT_DEF)
  set layout $::env(LAYOUT_DEF)
} else {
  read_db $flow_dir/$stage.odb
  set layout $flow_dir/$stage.odb
}
set ::clock_tree_built 1
set constraints [file join [file dirname $sdc_file] octans_shift.sdc]
read_sdc $constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    puts "Scan enable: FAIL cannot read the parasitics $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Scan enable: $layout at $corner, [file tail $constraints], $parasitics"

# Find every scan enable pin: the scan flops' and the clock gates' test enables
# The always-on, host, run and BIST unit gates took test_mode as their test
# enable up to release 1.5 and take scan_en from revision B on. The report
# finds which of the two drives them, and fails on a mix.
set enable_pins {sg13g2_sdf* SCE sg13g2_slgcp_* SCE sg13g2_slgcp_* TE}
set test_mode_gates {*u_always_on_clock_gate.u_cell *u_host_clock_gate.u_cell *u_run_clock_gate.u_cell
  *u_bist_unit_clock_gate.u_cell}
set enables [dict create]
set enable_iterms [dict create]
set test_mode_gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach {pattern pin} $enable_pins {
    if {[string match $pattern $master] && [$inst findITerm $pin] ne "NULL"} {
      dict set enables [plain_name $inst]/$pin $master
      dict set enable_iterms [plain_name $inst]/$pin [$inst findITerm $pin]
      foreach gate $test_mode_gates {
        if {[string match $gate [plain_name $inst]]} {
          lappend test_mode_gate_pins [plain_name $inst]/$pin
        }
      }
    }
  }
}
if {[dict size $enables] == 0} {
  puts "Scan enable: FAIL no scan enable pin found"
  exit 1
}
if {[llength $test_mode_gate_pins] != [llength $test_mode_gates]} {
  puts "Scan enable: FAIL found the test enables of [llength $test_mode_gate_pins] of the\
    [llength $test_mode_gates] always-on, host, run and BIST unit gates"
  exit 1
}

# Walk the tree from the pad through buffers and inverters, level by level
set pad [pad_instance $scan_enable_pad]
set pad_output [lindex [lmap iterm [$pad getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set frontier [list [list $pad_output 0 0]]
set reached [dict create]
set tree_cells [dict create]
set level_cells [dict create]
set level_pins [dict create]
set tree_drivers {}
set leaf_drivers [dict create]
set unloaded {}
set other_loads {}
set depth 0
while {[llength $frontier]} {
  if {[incr depth] > 1000} {
    puts "Scan enable: FAIL the tree from the pad is deeper than 1000 cells, so it holds a loop"
    exit 1
  }
  set next {}
  foreach item $frontier {
    lassign $item driver level inverted
    set driver_name [plain_name [$driver getInst]]/[[$driver getMTerm] getName]
    set loads [lmap iterm [[$driver getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
      lappend tree_drivers $driver_name
    } else {
      lappend unloaded $driver_name
    }
    set enable_loads 0
    set host_loads 0
    foreach iterm $loads {
      set load_name [plain_name [$iterm getInst]]
      if {[dict exists $enables $load_name/[[$iterm getMTerm] getName]]} {
        incr enable_loads
        if {[llength [lmap unit $spare_host_units {expr {[string match $unit* $load_name] ? 1 : [continue]}}]]} {
          incr host_loads
        }
      }
    }
    if {$enable_loads} {
      lassign [[$driver getInst] getLocation] x y
      dict set leaf_drivers $driver_name [list [llength $loads] $host_loads [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [plain_name $inst]/[[$iterm getMTerm] getName]
      switch -glob $master {
        sg13g2_buf_* - sg13g2_dlygate* - sg13g2_inv_* {
          set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
          dict incr tree_cells $master
          dict incr level_cells "[expr {$level + 1}] $master"
          lappend next [list $output [expr {$level + 1}] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
        }
        default {
          if {[dict exists $enables $pin]} {
            dict set reached $pin [list $level $inverted]
            dict incr level_pins $level
          } else {
            lappend other_loads "$pin ($master)"
          }
        }
      }
    }
  }
  set frontier $next
}

# Find the cell that drives an enable pin, through buffers and inverters
proc enable_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$driver eq ""} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* \
        [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Sort out the enable pins off the tree: tied spare flops and the gates that test_mode holds
# An unused spare flop has its scan enable on a tie cell of its group. A spare
# that an ECO has taken hangs on the tree like any scan flop.
set test_mode_source [pad_instance $test_mode_pad]
set tied_spares {}
set test_mode_held {}
set unreached {}
foreach pin [dict keys $enables] {
  if {[dict exists $reached $pin]} {
    continue
  }
  set source [enable_source [dict get $enable_iterms $pin]]
  set source_master [expr {$source ne "NULL" ? [[$source getMaster] getName] : ""}]
  if {[string match $spare_prefix* $pin] && [string match sg13g2_tie* $source_master]} {
    lappend tied_spares $pin
  } elseif {$pin in $test_mode_gate_pins && $source eq $test_mode_source} {
    lappend test_mode_held $pin
  } else {
    lappend unreached $pin
  }
}
set test_mode_gates_on_tree [llength [lmap pin $test_mode_gate_pins {expr {[dict exists $reached $pin] ? $pin : [continue]}}]]
if {[llength $test_mode_held] && $test_mode_gates_on_tree} {
  puts "Scan enable: FAIL the always-on, host, run and BIST unit gates mix their test enables,\
    [llength $test_mode_held] on test_mode and $test_mode_gates_on_tree on scan_en, first on test_mode\
    [lindex $test_mode_held 0]"
  exit 1
}
if {[llength $test_mode_held]} {
  puts "Scan enable: the always-on, host, run and BIST unit gates take test_mode as their test enable, not scan_en"
} else {
  puts "Scan enable: the always-on, host, run and BIST unit gates are loads of the tree"
}
puts "Scan enable: [llength $tied_spares] spare flops with their scan enable tied off"

# Fail on a scan enable pin that the pad does not reach, or reaches inverted
set inverted_pins [lmap pin [dict keys $reached] {expr {[lindex [dict get $reached $pin] 1] ? $pin : [continue]}}]
foreach pin [lrange $unreached 0 9] {
  puts "Scan enable: not reached from the pad: $pin"
}
foreach pin [lrange $inverted_pins 0 9] {
  puts "Scan enable: reached through an odd number of inverters: $pin"
}
if {[llength $unreached] || [llength $inverted_pins]} {
  puts "Scan enable: FAIL [llength $unreached] of [dict size $enables] scan enable pins not reached from the pad\
    nor held as a spare or by test_mode, [llength $inverted_pins] reached inverted"
  exit 1
}

# Fail on a tree net that the parasitics leave out
if {$parasitics ne "placement estimate"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [dict create]
  foreach line [lrange [split [sta::redirect_string_end] "\n"] 1 end] {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
  set missing [lmap driver $tree_drivers {expr {[dict exists $unannotated $driver] ? $driver : [continue]}}]
  if {[llength $missing]} {
    puts "Scan enable: FAIL [llength $missing] tree nets have no parasitics, first [lindex $missing 0]"
    exit 1
  }
}

# Time every pin from the pad's input and from its output
# scan_en changes both ways, so the late figure takes the later edge and the
# early figure the earlier one. No pin is reached inverted by now, so each
# edge at a pin follows the same edge at the pad.
proc edge_times {pin} {
  lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $property]
    if {$time eq ""} {
      puts "Scan enable: FAIL no arrival at [get_full_name $pin]"
      exit 1
    }
    set time
  }
}
proc insertion {times reference} {
  lassign $times late_rise late_fall early_rise early_fall
  lassign $reference from_late_rise from_late_fall from_early_rise from_early_fall
  list [expr {max($late_rise - $from_late_rise, $late_fall - $from_late_fall)}] \
    [expr {min($early_rise - $from_early_rise, $early_fall - $from_early_fall)}]
}
set pad_input [lindex [lmap iterm [$pad getITerms] {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] ? $iterm : [continue]}}] 0]
set from_input [edge_times [get_pins [plain_name $pad]/[[$pad_input getMTerm] getName]]]
set from_output [edge_times [get_pins [plain_name $pad]/[[$pad_output getMTerm] getName]]]
lassign [insertion $from_output $from_input] pad_late pad_early
set figures [dict create]
foreach pin [dict keys $reached] {
  set sta_pin [get_pins $pin]
  set times [edge_times $sta_pin]
  set slew [get_property $sta_pin slew_max]
  set kind [expr {[string match sg13g2_sdf* [dict get $enables $pin]] ? "flop" : "gate"}]
  dict lappend figures $kind [list {*}[insertion $times $from_input] {*}[insertion $times $from_output] $slew $pin]
}
set all_figures [concat {*}[dict values $figures]]

# Write the report
proc spread {rows index} {
  set values [lmap row $rows {lindex $row $index}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  format "%8.3f %8.3f %8.3f" [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}
set report_file $flow_dir/$stage.scan_enable.$corner.txt
set report [open $report_file w]
puts $report "Scan enable tree of $layout at $corner, [file tail $constraints], $parasitics"
puts $report ""
puts $report "Pins on the tree"
foreach {kind label} {flop "scan flop SCE" gate "clock gate SCE"} {
  puts $report [format "  %-38s %6d" $label [llength [expr {[dict exists $figures $kind] ? [dict get $figures $kind] : {}}]]]
}
puts $report [format "  %-38s %6d" "all" [llength $all_figures]]
puts $report [format "  %-38s %6d" "always-on, host, run, BIST unit SCE" $test_mode_gates_on_tree]
puts $report "Pins off the tree"
puts $report [format "  %-38s %6d" "the same gates' SCE on test_mode" [llength $test_mode_held]]
puts $report [format "  %-38s %6d" "spare flop SCE tied off" [llength $tied_spares]]
puts $report ""
puts $report "Insertion delay in ns, late over both edges and early over both edges"
puts $report [format "  %-38s %8s %8s %8s" group min mean max]
puts $report [format "  %-38s %8.3f %8.3f %8.3f" "pad cell, late" $pad_late $pad_late $pad_late]
puts $report [format "  %-38s %8.3f %8.3f %8.3f" "pad cell, early" $pad_early $pad_early $pad_early]
foreach {label index} {"from the pad input, late" 0 "from the pad input, early" 1
    "from the pad output, late" 2 "from the pad output, early" 3} {
  puts $report [format "  %-38s %s" $label [spread $all_figures $index]]
}
foreach {kind label} {flop "scan flops from the pad input, late" gate "clock gates from the pad input, late"} {
  if {[dict exists $figures $kind]} {
    puts $report [format "  %-38s %s" $label [spread [dict get $figures $kind] 0]]
  }
}
puts $report ""
set slews [lsort -real -index 4 $all_figures]
puts $report "Slew at the pins in ns, the slower edge"
puts $report [format "  %-38s %8s %8s %8s" group min mean max]
puts $report [format "  %-38s %s" "every pin" [spread $all_figures 4]]
puts $report [format "  slowest: %s, %.3f ns" [lindex $slews end 5] [lindex $slews end 4]]
puts $report ""
puts $report "Cells by type"
set cell_total 0
foreach master [lsort [dict keys $tree_cells]] {
  puts $report [format "  %-38s %6d" $master [dict get $tree_cells $master]]
  incr cell_total [dict get $tree_cells $master]
}
puts $report [format "  %-38s %6d" all $cell_total]
puts $report ""
set depths [lmap pin [dict keys $reached] {lindex [dict get $reached $pin] 0}]
puts $report "Depth in cells from the pad to a pin: min [tcl::mathfunc::min {*}$depths],\
  max [tcl::mathfunc::max {*}$depths]"
puts $report "By level, the cells at each level and the pins that they drive"
puts $report [format "  %5s %6s %6s  %s" level cells pins types]
set top [tcl::mathfunc::max {*}$depths]
for {set level 0} {$level <= $top} {incr level} {
  set types [expr {$level == 0 ? "pad" : {}}]
  set count 0
  foreach key [lsort [dict keys $level_cells "$level *"]] {
    lappend types "[lindex $key 1] [dict get $level_cells $key]"
    incr count [dict get $level_cells $key]
  }
  set pins [expr {[dict exists $level_pins $level] ? [dict get $level_pins $level] : 0}]
  puts $report [format "  %5d %6d %6d  %s" $level $count $pins [join $types ", "]]
}
puts $report ""

# Count the loads of the leaf drivers, the cells whose nets reach enable pins
set leaf_counts [dict create]
dict for {driver figures} $leaf_drivers {
  dict incr leaf_counts [lindex $figures 0]
}
set largest_leaf [tcl::mathfunc::max {*}[dict keys $leaf_counts]]
puts $report "Leaf drivers by load count, at most $scan_enable_leaf_fanout as the flow builds them\
  and $max_fanout by the kit's fanout limit"
puts $report [format "  %5s %7s" loads drivers]
foreach loads [lsort -integer [dict keys $leaf_counts]] {
  puts $report [format "  %5d %7d" $loads [dict get $leaf_counts $loads]]
}
puts $report "Largest leaf load count: $largest_leaf"
puts $report ""

# List the host leaf drivers that can take one more load
# An ECO register in the host units can join a chain from any of these.
set host_leaves [dict filter $leaf_drivers script {driver figures} {expr {[lindex $figures 1] > 0}}]
set host_room [dict filter $host_leaves script {driver figures} {expr {[lindex $figures 0] < $max_fanout}}]
puts $report "Leaf drivers of the host units ([join [lmap unit $spare_host_units {string trimright $unit .}] {, }]):\
  [dict size $host_leaves], of which [dict size $host_room] have room for one more load"
puts $report [format "  %-38s %6s %6s %9s %9s" driver loads host {x (um)} {y (um)}]
foreach driver [lsort -dictionary [dict keys $host_room]] {
  lassign [dict get $host_room $driver] loads host x y
  puts $report [format "  %-38s %6d %6d %9.1f %9.1f" $driver $loads $host $x $y]
}
puts $report ""
puts $report "Cells that drive nothing: [llength $unloaded]"
foreach driver $unloaded {
  puts $report "  $driver"
}
puts $report "Loads other than buffers, inverters and scan enable pins: [llength $other_loads]"
foreach load $other_loads {
  puts $report "  $load"
}
close $report

# Show the main figures
set types [join [lmap master [lsort [dict keys $tree_cells]] {format "%s %d" $master [dict get $tree_cells $master]}] ", "]
set late [lmap row $all_figures {lindex $row 0}]
puts [format "Scan enable: %d pins, %d cells (%s), depth %d, late insertion from the pad %.3f to %.3f ns,\
  slew max %.3f ns" [llength $all_figures] $cell_total $types $top \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [lindex $slews end 4]]
puts "Scan enable: [dict size $leaf_drivers] leaf drivers, largest load count $largest_leaf,\
  [dict size $host_room] of the [dict size $host_leaves] host leaf drivers with room for one more load"
puts "Scan enable: wrote $report_file"
