# Scan enable tree

# Split a list of {pin x y} sinks at the median of its wider side until each group fits the fanout
proc split_sinks {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $middle-1] $fanout] [split_sinks [lrange $sorted $middle end] $fanout]]
}

# Location of a pin, in microns
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Gather the pins behind the placer's repeaters, with their polarity
# Timing-driven placement strings thousands of scan enable pins on a chain of
# small buffers and inverters (12 ns at the slow corner). Every buffer and
# inverter in that cone goes, and its loads return to the pad's net, or to one
# inverter beside the pad where they took the complement.
proc repeater_loads {net inverted} {
  global removed
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set output [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]
      set flip [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
      lappend loads {*}[repeater_loads [[$inst findITerm $output] getNet] $flip]
      lappend removed $inst
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}
set scan_enable [[[pad_instance $scan_enable_pad] findITerm p2c] getNet]
set removed {}
set loads [repeater_loads $scan_enable 0]
foreach inst $removed {
  set nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {$net ne "NULL" && $net ne $scan_enable} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
}
puts "Scan enable tree: [llength $removed] repeaters removed, [llength $loads] pins"

# Join the pins again, the complemented ones behind one inverter
set complement NULL
foreach load $loads {
  lassign $load iterm inverted
  if {$inverted && $complement eq "NULL"} {
    set pad [pad_instance $scan_enable_pad]
    set complement [odb::dbNet_create [ord::get_db_block] scan_enable_n]
    set inverter [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_2] scan_enable_inverter]
    $inverter setLocation {*}[lmap value [pin_location [$pad findITerm p2c]] {microns $value}]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $complement
  }
  $iterm connect [expr {$inverted ? $complement : $scan_enable}]
}

# Part the pins of registers on an inverted clock off into a late branch
# In shift these registers take the falling edge that launches scan_en, so
# their hold check wants the change to reach them after their clock, which
# comes through the test clock mux and an inverter later than the others'.
# They get a branch of their own from a buffer amid them, which the global
# route stage pads with delay cells once their clock is built and routed
# (flow/global_route.tcl).
set late NULL
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$inst findITerm CLK] eq "NULL" || ![on_inverted_clock $inst]} {
    continue
  }
  if {$late eq "NULL"} {
    set late [odb::dbNet_create [ord::get_db_block] $scan_enable_late_net]
  }
  $iterm disconnect
  $iterm connect $late
}

# Build each tree level by level from the pins up
# Each net that the tree drives is listed, so that it can be kept as drawn.
set scan_enable_nets {}
proc build_tree {net prefix} {
  global max_fanout scan_enable_leaf_fanout scan_enable_buffers scan_enable_nets
  lappend scan_enable_nets [$net getName]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_location $iterm]]
    }
  }
  set level 0
  while {[llength $sinks] > $max_fanout} {
    set cell [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]
    set groups [split_sinks $sinks [expr {$level == 0 ? $scan_enable_leaf_fanout : $max_fanout}]]
    set next {}
    set index 0
    foreach group $groups {
      set pins [lmap sink $group {get_pins "[[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]"}]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      set name ${prefix}_${level}_$index
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name]
      set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
      lappend next [list [$inst findITerm A] $x $y]
      lappend scan_enable_nets [[[$inst findITerm X] getNet] getName]
      incr index
    }
    puts "Scan enable tree: [$net getName] level $level, [llength $groups] $cell"
    set sinks $next
    incr level
  }
  puts "Scan enable tree: [$net getName] drives [llength $sinks] pins at the top"
}

# Build the late branch, and drive it by a buffer amid its top loads
# The tree from the pad then reaches that buffer as one of its pins, so that
# every wire of the branch is short and the delay cells that the global route
# stage puts before the buffer see a sharp edge.
if {$late ne "NULL"} {
  puts "Scan enable tree: [llength [$late getITerms]] pins of registers on an inverted clock in a late branch"
  build_tree $late scan_enable_late
  set tops [lmap iterm [$late getITerms] {pin_location $iterm}]
  set x [expr {[tcl::mathop::+ {*}[lmap top $tops {lindex $top 0}]] / [llength $tops]}]
  set y [expr {[tcl::mathop::+ {*}[lmap top $tops {lindex $top 1}]] / [llength $tops]}]
  set root [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [lindex $scan_enable_buffers end]] \
    $scan_enable_late_root]
  $root setLocation [microns $x] [microns $y]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $scan_enable
  [$root findITerm X] connect $late
}

build_tree $scan_enable scan_enable
if {$complement ne "NULL"} {
  build_tree $complement scan_enable_n
}

# Keep the tree as drawn
# Without this, the repairs of this stage, the clock tree stage and the global
# route stage took out buffers, strung inverter pairs and hold delays on it and
# made it up to 18 cells deep (release 1.1). A net under set_dont_touch gets no
# buffer from any repair and loses none, while its cells can still be resized.
foreach name $scan_enable_nets {
  set_dont_touch [get_nets $name]
}
puts "Scan enable tree: [llength $scan_enable_nets] nets kept as drawn"
