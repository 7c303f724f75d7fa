# Common stage steps

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/parasitics.tcl

set flow_dir $::env(FLOW_DIR)
set sdc_file $::env(SDC)

# Read the kit views of one corner, or of several as timing corners of their own
proc read_kit {corner_names} {
  global platform_dir sram_dir memory_cells corners

  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach memory $memory_cells {
    read_lef $sram_dir/lef/$memory.lef
  }

  if {[llength $corner_names] > 1} {
    define_corners {*}$corner_names
  }
  foreach corner $corner_names {
    set names [dict get $corners $corner]
    set scope [expr {[llength $corner_names] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $platform_dir/lib/sg13g2_stdcell_[dict get $names stdcell].lib
    read_liberty {*}$scope $platform_dir/lib/sg13g2_io_[dict get $names io].lib
    foreach memory $memory_cells {
      read_liberty {*}$scope $sram_dir/lib/${memory}_[dict get $names sram].lib
    }
  }
}

# Open a checkpoint, with its constraints unless the stage replaces cells that they name
proc open_stage {name {constraints 1} {corner_names slow}} {
  global flow_dir sdc_file platform_dir
  read_kit $corner_names
  read_db $flow_dir/$name.odb
  if {$constraints} {
    read_sdc $sdc_file
    load_pad_nets
  }
  source $platform_dir/setRC.tcl
  set_via_resistance
}

# Add each test mode as scenes at the slow and fast corners, all clocks propagated
proc read_test_modes {} {
  global test_modes sdc_file
  foreach mode $test_modes {
    read_sdc -mode $mode [file join [file dirname $sdc_file] octans_$mode.sdc]
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [lmap library [get_libs *_${corner}_*] {get_name $library}]
    }
  }
  foreach mode [concat func $test_modes] {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  load_pad_nets [concat func $test_modes]
  set_mode func
}

# Write the timing summary and worst paths of a stage
proc report_stage_timing {name} {
  global flow_dir
  set report $flow_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "Timing: %s setup WNS %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" \
    $name [expr {min($worst, 0.0)}] $total $hold]
  set summary [open $flow_dir/$name.timing.txt w]
  puts $summary [format "wns %.4f\ntns %.4f\nworst %.4f\nhold %.4f" [expr {min($worst, 0.0)}] $total $worst $hold]
  close $summary
}

# Whether a register's clock comes through an inverter
# Walks back from its clock pin through buffers, as far as 16 cells.
proc on_inverted_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[string match sg13g2_inv_* [[$cell getMaster] getName]]} {
      return 1
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Write a checkpoint and its DEF
proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

# Core box and the inner corner of the rows round the keep-out
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / 1000.0}}]
}

proc notch_corner {} {
  global keepout_size notch_band
  lassign [core_box] core_lx core_ly core_ux core_uy
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [expr {[$site getWidth] / 1000.0}]
  set row_height [expr {[$site getHeight] / 1000.0}]
  set notch_x [expr {floor(($core_ux - $keepout_size - $notch_band - $core_lx) / $site_width) * $site_width + $core_lx}]
  set notch_y [expr {ceil(($keepout_size + $notch_band) / $row_height) * $row_height + $core_ly}]
  return [list $notch_x $notch_y]
}

# Convert microns to database units
proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Drop the escapes that the database keeps before brackets
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Find instances by name patterns
proc instances_of {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Resolve each pad slot to exactly one pad
proc pad_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]] && [string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "pad slot $pattern matches [llength $found] pads"
  }
  return [lindex $found 0]
}

# Place of an instance pin that the timer names, in microns
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Middle of the spine between the bank columns, at half the bank height
proc clock_hub {} {
  global bank_cell
  lassign [core_box] core_lx core_ly core_ux core_uy
  set core_middle [expr {($core_lx + $core_ux) / 2.0}]
  set west_edge $core_lx
  set east_edge $core_ux
  set bank_bottom $core_uy
  set bank_top $core_ly
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $bank_cell} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1000.0}]
    set x1 [expr {[$box xMax] / 1000.0}]
    if {$x1 < $core_middle} {
      set west_edge [expr {max($west_edge, $x1)}]
    } else {
      set east_edge [expr {min($east_edge, $x0)}]
    }
    set bank_bottom [expr {min($bank_bottom, [$box yMin] / 1000.0)}]
    set bank_top [expr {max($bank_top, [$box yMax] / 1000.0)}]
  }
  return [list [expr {($west_edge + $east_edge) / 2.0}] [expr {($bank_bottom + $bank_top) / 2.0}] $west_edge $east_edge]
}

# Put a cell on the site of the row nearest to a point, in the row's orientation
proc place_on_row {inst x y} {
  set best ""
  set distance 1e12
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [microns $x] || [$box xMax] < [microns $x]} {
      continue
    }
    set gap [expr {abs([$box yMin] - [microns $y])}]
    if {$gap < $distance} {
      set best $row
      set distance $gap
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set left [expr {[$box xMin] + round(([microns $x] - [$box xMin]) / double($site)) * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
}

# Gather the root-level gates round the hub, in rows of root_gate_columns
# The gates stand side by side, so that the trunk reaches each at the same
# delay and their gated trees start together.
proc place_root_gates {hub_x hub_y} {
  global root_gates gate_pitch root_gate_columns
  set gates [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} [instances_of $root_gates]]
  set index 0
  foreach gate $gates {
    set column [expr {$index % $root_gate_columns - ($root_gate_columns - 1) / 2.0}]
    set row [expr {$index / $root_gate_columns - 2}]
    place_on_row $gate [expr {$hub_x + $gate_pitch * $column}] [expr {$hub_y + $gate_pitch * $row}]
    $gate setPlacementStatus FIRM
    incr index
  }
  return $gates
}
