# Parasitics of the layout stages

# Find the nets between a pad and its port that carry no routed wire
proc pad_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getBTerms]] == 0 || [llength [$net getITerms]] == 0 || [$net getWire] ne "NULL"} {
      continue
    }
    set pads_only 1
    foreach iterm [$net getITerms] {
      if {![regexp {^(PAD|COVER)} [[[$iterm getInst] getMaster] getType]]} {
        set pads_only 0
        break
      }
    }
    if {$pads_only} {
      lappend found [get_nets [plain_name $net]]
    }
  }
  return $found
}

# Time the pad nets by their pins alone, in the given modes or the current one
# The router's extraction takes the LEF shapes of the pad and bond pad pins,
# which lie inside the cells' own obstructions on the same layers, for about
# 1.6 pF of wire on each of these nets. They have no routed wire, since the pad
# pin abuts the bond pad and the port lies on it, so sign-off's extraction
# gives them none. A load set on a net outranks its parasitics in the timer.
proc load_pad_nets {{modes {}}} {
  set nets [pad_nets]
  if {[llength $nets] == 0} {
    error "no pad net found"
  }
  if {[llength $modes] == 0} {
    set_load 0 $nets
  }
  foreach mode $modes {
    set_mode $mode
    set_load 0 $nets
  }
  puts "Parasitics: [llength $nets] pad nets timed without wire"
}

# Give each via the technology's resistance per cut
proc set_via_resistance {} {
  global via_resistance
  foreach {layer ohms} $via_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# Scale the capacitance unit of a nominal SPEF for a corner
proc write_corner_spef {nominal target scale} {
  set input [open $nominal]
  set output [open $target w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $output [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
      set scaled 1
      break
    }
    puts $output $line
  }
  if {!$scaled} {
    error "$nominal has no *C_UNIT line in its header"
  }
  fcopy $input $output
  close $input
  close $output
}

# Extract the routed layout and time each scene at its corner's capacitance
# The kit's rules are nominal. Sign-off times slow with 12% more and fast with
# 12% less capacitance, and the same resistance, so each scene reads the
# extraction with its capacitance unit scaled.
proc extract_routed_parasitics {} {
  global flow_dir platform_dir extraction_rules capacitance_scale
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
  set nominal $flow_dir/routed_nominal.spef
  write_spef $nominal
  set written {}
  foreach scene [get_scenes] {
    set corner [lindex [split [get_name $scene] _] end]
    if {![dict exists $capacitance_scale $corner]} {
      error "scene [get_name $scene] names no corner of capacitance_scale"
    }
    set spef $flow_dir/routed_$corner.spef
    if {$corner ni $written} {
      write_corner_spef $nominal $spef [dict get $capacitance_scale $corner]
      lappend written $corner
    }
    read_spef -corner [get_name $scene] $spef
  }
  file delete $nominal {*}[lmap corner $written {string cat $flow_dir/routed_$corner.spef}]
  puts "Parasitics: routed extraction read by [llength [get_scenes]] scenes"
}
