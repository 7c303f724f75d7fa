# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set spare_input $flow_dir/spare_placement.txt
set spare_output $flow_dir/spare_sites.txt

# Write the rows, blockages and placed cells for the site query
set file [open $spare_input w]
puts $file [format "site %.3f %.3f" [expr {[$site getWidth] / 1000.0}] [expr {[$site getHeight] / 1000.0}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $file [format "row %.3f %.3f %.3f %s" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [$row getOrient]]
}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  set kind [expr {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 ? "partial" : "blockage"}]
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {$value / 1000.0}}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  set values [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    puts $file [format "fixed %.3f %.3f %.3f %.3f" {*}$values]
  } else {
    lassign $values x0 y0 x1 y1
    puts $file [format "cell %s %.3f %.3f %.3f %.3f" [plain_name $inst] $x0 $y0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
}
# Count each signal pad's core pin as a cell, since the repairs buffer the ports there
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match PAD* [$master getType]] || [$inst findITerm c2p] eq "NULL" && [$inst findITerm p2c] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  puts $file [format "cell %s %.3f %.3f 0.000 0.000" [plain_name $inst] [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
foreach {kind master} $spare_kinds {
  puts $file [format "kind %s %s %.3f" $kind $master [expr {[[$db findMaster $master] getWidth] / 1000.0}]]
}

# Mark the wires of the worst register paths, which the groups keep off
# A fixed group on such a wire pushes the path's cells aside in legalization,
# which cost release 1.3 most of its setup margin on the register file's read
# data. Each hop from a driver to a load is drawn as both of its L routes.
set path_hops 0
set path_ends 0
foreach path_end [find_timing_paths -path_delay max -group_path_count $spare_path_count -endpoint_path_count 1 \
    -sort_by_slack -slack_max $spare_path_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port] || [get_property $end is_port] || [get_property $end lib_pin_name] eq "RESET_B"} {
    continue
  }
  set pins [lreverse [[$path_end path] pins]]
  set pins [lrange $pins [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start]] end]
  incr path_ends
  for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
    set from [lindex $pins $index]
    set to [lindex $pins [expr {$index + 1}]]
    if {[get_property $from direction] ne "output" || [get_property $to direction] ne "input"} {
      continue
    }
    lassign [pin_xy $from] x0 y0
    lassign [pin_xy $to] x1 y1
    set band $spare_path_clearance
    foreach box [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1] [list $x0 $y1 $x1 $y1]] {
      lassign $box ax ay bx by
      puts $file [format "path %.3f %.3f %.3f %.3f" [expr {min($ax, $bx) - $band}] [expr {min($ay, $by) - $band}] \
        [expr {max($ax, $bx) + $band}] [expr {max($ay, $by) + $band}]]
    }
    incr path_hops
  }
}
puts "Spare cells: $path_hops hops of $path_ends register paths below $spare_path_slack ns kept free"
close $file

# Choose the group places
exec python3 [file dirname [info script]]/spare_sites.py --placement $spare_input --output $spare_output \
  --radius $spare_radius --margin $spare_margin --reach $spare_reach --host {*}$spare_host_units --host-radius $spare_host_radius \
  --search $spare_search --row-width $spare_row_width >@ stdout 2>@ stderr

# Create each group's cells where the query put them, and fix them there
set groups {}
set file [open $spare_output]
while {[gets $file line] >= 0} {
  lassign $line group kind master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] ${spare_prefix}${group}_$kind]
  $inst setOrient $orient
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  if {$group ni $groups} {
    lappend groups $group
  }
}
close $file

# Cut each group out of the lane channel mouths
# A fixed cell under a partial blockage fails legalization, so a mouth that
# holds a group is split into boxes round it, each with the mouth's density.
proc cut_box {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  foreach piece [list [list $x0 $y0 $hx0 $y1] [list $hx1 $y0 $x1 $y1] \
      [list [expr {max($x0, $hx0)}] $y0 [expr {min($x1, $hx1)}] $hy0] \
      [list [expr {max($x0, $hx0)}] $hy1 [expr {min($x1, $hx1)}] $y1]] {
    lassign $piece px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      lappend pieces $piece
    }
  }
  return $pieces
}
set holes [dict create]
foreach inst [instances_of [list ${spare_prefix}*]] {
  regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $holes $group]} {
    lassign [dict get $holes $group] x0 y0 x1 y1
    set edges [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
      [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
  }
  dict set holes $group $edges
}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density <= 0 || $density >= 100} {
    continue
  }
  set box [$blockage getBBox]
  set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  dict for {group hole} $holes {
    set pieces [concat {*}[lmap piece $pieces {cut_box $piece $hole}]]
  }
  if {[llength $pieces] == 1} {
    continue
  }
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    [odb::dbBlockage_create $block {*}$piece] setMaxDensity $density
  }
  puts "Spare cells: a mouth cut into [llength $pieces] boxes round its groups"
}

# Tie every input to a tie of its own group
foreach group $groups {
  foreach {name tie} $spare_ties {
    lassign $tie tie_kind tie_pin pins
    set net [odb::dbNet_create $block ${spare_prefix}${group}_$name]
    [[$block findInst ${spare_prefix}${group}_$tie_kind] findITerm $tie_pin] connect $net
    foreach {kind pin} $pins {
      [[$block findInst ${spare_prefix}${group}_$kind] findITerm $pin] connect $net
    }
    set_dont_touch [get_nets [$net getName]]
  }
}

# Keep the repairs off the gates and ties
# A spare flop stays free of dont_touch, which would stop the tree builder.
foreach inst [instances_of [list ${spare_prefix}*]] {
  if {![string match *_flop* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts "Spare cells: [llength $groups] groups, [llength [instances_of [list ${spare_prefix}*]]] cells"
