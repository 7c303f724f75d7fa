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
foreach {kind master} $spare_kinds {
  puts $file [format "kind %s %s %.3f" $kind $master [expr {[[$db findMaster $master] getWidth] / 1000.0}]]
}
close $file

# Choose the group places
exec python3 [file dirname [info script]]/spare_sites.py --placement $spare_input --output $spare_output \
  --radius $spare_radius --margin $spare_margin --reach $spare_reach --host {*}$spare_host_units --host-radius $spare_host_radius \
  --search $spare_search >@ stdout 2>@ stderr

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

# Make the lane channel mouths soft
# Their density limit has served global placement, and a fixed cell under a
# partial blockage fails legalization.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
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
