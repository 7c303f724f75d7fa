# Read the hand-off views back

source [file dirname [info script]]/settings.tcl

set check $::env(CHECK)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set corner $::env(CORNER)
set names [dict get $corners $corner]
set corner_name [dict get $names stdcell]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "views-check: FAIL $message"
}

proc finish {what} {
  global failures
  if {[llength $failures] > 0} {
    puts "views-check: $what FAIL ([llength $failures] finding(s))"
    exit 1
  }
  puts "views-check: $what PASS"
}

# Read the kit's views of one corner
proc read_corner_kit {} {
  global platform_dir sram_dir memory_cells names
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach memory $memory_cells {
    read_lef $sram_dir/lef/$memory.lef
  }
  read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $names stdcell].lib
  read_liberty $platform_dir/lib/sg13g2_io_[dict get $names io].lib
  foreach memory $memory_cells {
    read_liberty $sram_dir/lib/${memory}_[dict get $names sram].lib
  }
}

# Find the die area in the header of a DEF
proc die_area {path} {
  set input [open $path]
  while {[gets $input line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> lx ly ux uy]} {
      close $input
      return [list [expr {($ux - $lx) / double($units)}] [expr {($uy - $ly) / double($units)}]]
    }
    if {[regexp {^COMPONENTS} $line]} {
      break
    }
  }
  close $input
  error "no DIEAREA in the header of $path"
}

switch $check {
  abstract {
    # Read the abstract and the timing model of this corner
    set lef_file [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$views_dir/octans.lef"}]
    set liberty_file [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : "$views_dir/octans_$corner_name.lib"}]
    puts "views-check: abstract $lef_file and timing model $liberty_file"
    read_lef $platform_dir/lef/sg13g2_tech.lef
    if {[catch {read_lef $lef_file} message]} {
      fail "LEF not read: $message"
      finish abstract
    }
    if {[catch {read_liberty $liberty_file} message]} {
      fail "Liberty not read: $message"
      finish abstract
    }

    # Compare the abstract's size with the die
    set master [[ord::get_db] findMaster octans]
    if {$master eq "NULL" || $master eq ""} {
      fail "the LEF has no macro octans"
      finish abstract
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
    set die [die_area $::env(FINAL_DEF)]
    puts "views-check: LEF size $size um against die $die um"
    if {$size ne $die} {
      fail "LEF size $size differs from the die $die"
    }

    # Compare the signal pins of the abstract and the model
    set lef_pins {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$term getName]
      }
    }
    set lib_cells [get_lib_cells -quiet */octans]
    if {[llength $lib_cells] != 1} {
      fail "the Liberty holds [llength $lib_cells] cells named octans, not one"
      finish abstract
    }
    set lib_ports {}
    foreach pin [get_lib_pins -of_objects $lib_cells] {
      if {[get_property $pin direction] in {input output inout}} {
        lappend lib_ports [get_property $pin name]
      }
    }
    # Leave out the buses, whose bits are listed as well
    set lib_pins [lmap port $lib_ports {
      expr {[lsearch -glob $lib_ports "$port\\\[*"] >= 0 ? [continue] : $port}
    }]
    set lef_pins [lsort $lef_pins]
    set lib_pins [lsort $lib_pins]
    puts "views-check: [llength $lef_pins] signal pins in the LEF, [llength $lib_pins] in the Liberty"
    if {$lef_pins ne $lib_pins} {
      fail "signal pins differ: LEF only {[lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]}, Liberty only {[lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]}"
    }

    # Time a trivial top that holds the die
    set widths [dict create]
    foreach pin $lib_pins {
      if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
        set width [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
        dict set widths $bus [expr {max($bit + 1, $width)}]
      } else {
        dict set widths $pin 0
      }
    }
    set wrapper $check_dir/views_top_$corner.v
    set output [open $wrapper w]
    puts $output "module views_top ([join [dict keys $widths] {, }]);"
    dict for {port width} $widths {
      set bit [expr {$width > 0 ? "$port\[0\]" : $port}]
      set direction [get_property [lindex [get_lib_pins -of_objects $lib_cells -filter "name == $bit"] 0] direction]
      puts $output "  $direction [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]$port;"
    }
    puts $output "  octans u_die ([join [lmap port [dict keys $widths] {string cat .$port ( $port )}] {, }]);"
    puts $output "endmodule"
    close $output
    read_verilog $wrapper
    link_design views_top
    create_clock -name core_clk -period 8.695 [get_ports core_clk]
    create_clock -name load_clk -period 20.0 [get_ports load_clk]
    create_clock -name spi_clk -period 40.0 [get_ports spi_sclk]
    foreach {clock patterns} {
      load_clk {load_data* load_valid load_last load_ready done irq}
      spi_clk {spi_cs_n spi_mosi spi_miso}
      core_clk {rst_n scan_en test_mode scan_in* scan_out*}
    } {
      set_input_delay 0 -clock $clock [get_ports -quiet -filter "direction == input" $patterns]
      set_output_delay 0 -clock $clock [get_ports -quiet -filter "direction == output" $patterns]
    }
    set arcs [llength [get_timing_edges -of_objects [get_cells u_die]]]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    report_checks -path_delay min_max -digits 3 > $check_dir/abstract_$corner.rpt
    puts [format "views-check: trivial top at %s: %d timing arcs, worst setup %.3f ns, hold %.3f ns" \
      $corner_name $arcs $setup $hold]
    if {$arcs == 0 || abs($setup) > 1e6 || abs($hold) > 1e6} {
      fail "the trivial top has no timed path through the model"
    }
    finish "abstract at $corner_name"
  }
  timing {
    # Time the netlist with the mode's constraints and the corner's parasitics
    set mode $::env(MODE)
    set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$views_dir/octans_$corner_name.spef"}]
    puts "views-check: timing of $views_dir/octans.v, octans_$mode.sdc and $spef_file"
    read_corner_kit
    foreach {step command} [list \
      netlist [list read_verilog $views_dir/octans.v] \
      link {link_design octans} \
      constraints [list read_sdc $views_dir/octans_$mode.sdc] \
      parasitics [list read_spef $spef_file]] {
      if {[catch $command message]} {
        fail "$step not read: $message"
        finish "timing of $mode at $corner_name"
      }
    }

    # Count loaded nets that the SPEF leaves without parasitics
    # The extraction leaves out the nets from each port to its pad, which hold
    # only the bond pad, and nets that drive nothing; neither counts here.
    report_parasitic_annotation -report_unannotated > $check_dir/annotation_${mode}_$corner.rpt
    set annotation [open $check_dir/annotation_${mode}_$corner.rpt]
    set lines [split [read $annotation] "\n"]
    close $annotation
    if {![regexp {Found\s+(\d+)\s+unannotated drivers} [lindex $lines 0] -> unannotated]} {
      fail "no count of unannotated drivers in report_parasitic_annotation"
    }
    set ports 0
    set unloaded 0
    set missing {}
    foreach line [lrange $lines 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      if {[llength [get_ports -quiet $name]] == 1 || [string match */pad $name]} {
        incr ports
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        fail "unparsed unannotated driver '$name'"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
      if {$loads == 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
    puts "views-check: unannotated drivers: $ports at ports and pads, $unloaded without loads, [llength $missing] with loads"
    if {[llength $missing] > 0} {
      fail "[llength $missing] loaded driver(s) not annotated by $spef_file, first [lindex $missing 0]"
    }

    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    report_checks -path_delay max -digits 3 > $check_dir/timing_${mode}_$corner.rpt
    report_checks -path_delay min -digits 3 >> $check_dir/timing_${mode}_$corner.rpt
    puts [format "views-check: %s at %s: worst setup %.4f ns, hold %.4f ns" $mode $corner_name $setup $hold]
    set result [open $check_dir/timing_${mode}_$corner.tsv w]
    puts $result [format "%s\t%s\t%.6f\t%.6f" $mode $corner_name $setup $hold]
    close $result
    finish "timing of $mode at $corner_name"
  }
  default {
    error "unknown check $check"
  }
}
