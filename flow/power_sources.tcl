# Supply feed points at the core supply pads

source [file dirname [info script]]/common.tcl

open_stage 11_eco 0
set block [ord::get_db_block]

# Find, for each core supply pad, the nearest stub of its net into the pad ring
# The pads' core rails run along the whole ring, so the grid joins them through
# stubs that may land in a filler beside the pad. The feed point is where the
# stub meets the ring.
set sources [dict create]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net_name VDD }
    sg13g2_IOPadVss { set net_name VSS }
    default { continue }
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px0 py0 px1 py1
  # Pads on the north and south edges stand upright, and their row runs along x
  set upright [expr {($py1 - $py0) > ($px1 - $px0)}]
  set along [expr {$upright ? ($px0 + $px1) / 2 : ($py0 + $py1) / 2}]
  set best {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {$upright} {
        set x0 [$sbox xMin]
        set x1 [$sbox xMax]
        set y0 [expr {max([$sbox yMin], $py0)}]
        set y1 [expr {min([$sbox yMax], $py1)}]
        set gap [expr {abs(($x0 + $x1) / 2 - $along)}]
        set hit [expr {$y0 < $y1 && $gap < 200000}]
      } else {
        set x0 [expr {max([$sbox xMin], $px0)}]
        set x1 [expr {min([$sbox xMax], $px1)}]
        set y0 [$sbox yMin]
        set y1 [$sbox yMax]
        set gap [expr {abs(($y0 + $y1) / 2 - $along)}]
        set hit [expr {$x0 < $x1 && $gap < 200000}]
      }
      if {$hit && ($best eq "" || $gap < [lindex $best 0])} {
        set best [list $gap [[$sbox getTechLayer] getName] [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
      }
    }
  }
  if {$best eq ""} {
    error "no $net_name stub reaches the pad ring beside [$inst getName]"
  }
  dict lappend sources $net_name [lrange $best 1 end]
  puts "Power sources: [$inst getName] $net_name [lrange $best 1 end]"
}

set output [open $flow_dir/power_sources.toml w]
dict for {net_name points} $sources {
  set entries [lmap point $points {format {["%s", %.3f, %.3f]} {*}$point}]
  puts $output "sources.$net_name = \[[join $entries {, }]\]"
}
close $output
