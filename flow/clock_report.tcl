# Clock arrival at every sink of a checkpoint

source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# Pick the constraints of the mode
# Shift and capture share one clocking, and capture holds scan_en at 0 as the
# functional modes do, so its constraints stand for both test modes.
set mode_constraints [dict create func $sdc_file test [file join [file dirname $sdc_file] octans_capture.sdc]]
if {![dict exists $mode_constraints $mode]} {
  puts "Clock report: FAIL unknown mode $mode, not func or test"
  exit 1
}
set constraints [dict get $mode_constraints $mode]

# Read the checkpoint, the constraints and the parasitics
open_stage $stage 0 $corner
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    puts "Clock report: FAIL cannot read the parasitics $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Clock report: $stage in $mode mode at $corner, [file tail $constraints], $parasitics"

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
# A test clock mux passes its functional input (A0) in the functional modes and
# the test clock (A1) in the test modes. The mux is the root of its domain's
# branch, so the core clock cells above it do not rename the branch.
proc trace_clock {iterm} {
  global branch_roots root_gates test_clock_muxes mode clock_drivers
  set branch ""
  set inverted 0
  set behind_mux 0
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
    dict set clock_drivers $name/[[$driver getMTerm] getName] 1
    if {!$behind_mux} {
      foreach pattern $branch_roots {
        if {[string match $pattern $name]} {
          set branch $name
        }
      }
      if {$branch eq "" && [string match core_clk_tap_* $name]} {
        set branch $name
      }
    }
    switch -glob $master {
      sg13g2_IOPad* { return [list $name $branch $inverted] }
      sg13g2_tie* { return [list $name tied $inverted] }
      sg13g2_*lgcp_* {
        foreach pattern $root_gates {
          if {!$behind_mux && [string match $pattern $name]} {
            set branch $name
          }
        }
        set input CLK
      }
      sg13g2_inv_* { set input A; set inverted [expr {!$inverted}] }
      sg13g2_mux2_* {
        if {![llength [lsearch -all -inline [lmap pattern $test_clock_muxes {string match $pattern $name}] 1]]} {
          error "clock of [plain_name [$iterm getInst]] passes $name, which is no test clock mux"
        }
        set branch $name
        set behind_mux 1
        set input [expr {$mode eq "test" ? "A1" : "A0"}]
      }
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
# A clock pin that a tie cell holds, such as a spare flop's, is counted apart
# from the pins that no clock reaches. The timer gives either kind an infinite
# arrival, not an empty one.
set test_clock_muxes {*u_load_clock_mux.u_cell *u_spi_clock_mux.u_cell}
set branch_roots [concat core_clk_accept* $test_clock_muxes]
set comparator_registers {{u_core.u_bist.fail\[*} {u_core.u_bist.group_fail\[*}}
set table $flow_dir/$stage.clock.$mode.$corner.tsv
set output [open $table w]
puts $output "# $stage, mode $mode, corner $corner, constraints [file tail $constraints], parasitics $parasitics"
puts $output "pad\tbranch\tinverted\tsink\tlate_ns\tearly_ns"
set count 0
set unclocked {}
set tied {}
set comparator_pins {}
set clock_drivers [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set db_inst [[ord::get_db_block] findInst $inst_name]
  if {$db_inst eq "NULL"} {
    set db_inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  foreach pattern $comparator_registers {
    if {[string match $pattern $inst_name]} {
      lappend comparator_pins [get_full_name $pin]
    }
  }
  set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
  lassign [trace_clock $iterm] pad branch inverted
  if {$branch eq "tied"} {
    lappend tied [get_full_name $pin]
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
    lappend unclocked [get_full_name $pin]
    continue
  }

  # Count a sink on the inverted clock from the falling edge
  if {$inverted} {
    set half [expr {[get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
    set late [expr {$late - $half}]
    set early [expr {$early - $half}]
  }
  puts $output [join [list $pad $branch $inverted [get_full_name $pin] [format %.4f $late] [format %.4f $early]] "\t"]
  incr count
}

# Add the clock inputs of the root-level gates, which must see the trunk at one delay
foreach inst [instances_of $root_gates] {
  set pin [get_pins "[$inst getName]/CLK"]
  lassign [trace_clock [$inst findITerm CLK]] pad branch inverted
  puts $output [join [list $pad "root gate input" 0 [get_full_name $pin] \
    [format %.4f [get_property $pin arrival_max_rise]] [format %.4f [get_property $pin arrival_min_rise]]] "\t"]
}

# Name the SRAMs' clock pins and the BIST comparator's registers
# The summary pairs each SRAM's BIST clock with its functional clock and the
# comparator, and needs an arrival at every pin named here.
set memories [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] in $memory_cells ? [plain_name $inst] : [continue]}}]
foreach memory [lsort -dictionary $memories] {
  set pins [lmap pin [get_pins -of_objects [get_cells $memory] -filter "is_clock == 1"] {get_property $pin lib_pin_name}]
  puts $output "# memory $memory: [lsort $pins]"
}
foreach pin [lsort -dictionary $comparator_pins] {
  puts $output "# comparator $pin"
}
puts $output "# clock pins tied off: [llength $tied]"
puts $output "# clock pins without a clock: [llength $unclocked]"
close $output

# Fail on a clock net that the parasitics leave out
# Such a net is timed without its extracted wire, which a SPEF of another
# layout or a cut-short extraction would otherwise hide.
if {$parasitics ne "placement estimate"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [lmap line [lrange [split [sta::redirect_string_end] "\n"] 1 end] {string map {\\ {}} [string trim $line]}]
  set missing [lmap pin $unannotated {expr {[dict exists $clock_drivers $pin] ? $pin : [continue]}}]
  if {[llength $missing]} {
    puts "Clock report: FAIL [llength $missing] clock nets have no parasitics, first [lindex $missing 0]"
    file delete $table
    exit 1
  }
  puts "Clock report: every one of [dict size $clock_drivers] clock nets has parasitics"
}

# List the clock pins that no clock reaches
foreach pin $unclocked {
  puts "Clock report: no clock arrives at $pin"
}
puts "Clock report: $count sinks of $stage in $mode mode at $corner written to $table,\
  with [llength $memories] SRAMs and [llength $comparator_pins] BIST comparator registers named,\
  [llength $tied] clock pins tied off, [llength $unclocked] without a clock"
