# Macro placement

source [file dirname [info script]]/common.tcl

open_stage 1_floorplan
set block [ord::get_db_block]

# Find the memories by their cells, in order of their index in the name
proc memories_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      regexp {g_\w+\[(\d+)\]} [plain_name $inst] match index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set memberships [memories_of $membership_cell]
set banks [memories_of $bank_cell]
if {[llength $memberships] != 3 || [llength $banks] != 8} {
  error "expected 3 membership and 8 bank memories, found [llength $memberships] and [llength $banks]"
}

lassign [core_box] core_lx core_ly core_ux core_uy

set membership_master [[lindex $memberships 0] getMaster]
set bank_master [[lindex $banks 0] getMaster]
set membership_width [expr {[$membership_master getWidth] / 1000.0}]
set membership_height [expr {[$membership_master getHeight] / 1000.0}]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]

# Place one memory with its lower left corner on the site grid
# The signal pins lie on the bottom edge, so R0 faces them down and MX up.
proc put_memory {inst x y orient} {
  set x [expr {floor($x / 0.48) * 0.48}]
  set y [expr {floor($y / 0.42) * 0.42}]
  $inst setOrient $orient
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  puts [format "Macros: %-45s %-3s at (%.2f, %.2f)" [plain_name $inst] $orient $x $y]
}

# Membership memories M0 and M1 under the north strip, facing down to the sequencer
set membership_y [expr {$core_uy - $strip_width - $macro_halo - $membership_height}]
put_memory [lindex $memberships 0] $core_lx $membership_y R0
put_memory [lindex $memberships 1] [expr {$core_ux - $membership_width}] $membership_y R0

# Bank pairs face to face across their lane channels, west column beside the west strip
set west_x [expr {$core_lx + $strip_width + $macro_halo}]
set east_x [expr {$core_ux - $bank_width}]
set bank0_y [expr {$membership_y - $membership_channel - $bank_height}]
set pair_pitch [expr {2 * $bank_height + $lane_channel + 2 * $macro_halo}]
for {set pair 0} {$pair < 2} {incr pair} {
  set upper_y [expr {$bank0_y - $pair * $pair_pitch}]
  set lower_y [expr {$upper_y - $lane_channel - $bank_height}]
  foreach {column x} [list 0 $west_x 4 $east_x] {
    set upper [expr {$column + 2 * $pair}]
    put_memory [lindex $banks $upper] $x $upper_y R0
    put_memory [lindex $banks [expr {$upper + 1}]] $x $lower_y MX
  }
}

# Membership memory M2 on the south edge below the spine, facing up, clear of the keep-out notch
set spine_middle [expr {($west_x + $bank_width + $east_x) / 2.0}]
lassign [notch_corner] notch_x notch_y
set south_x [expr {min($spine_middle - $membership_width / 2.0,
                       $notch_x - $macro_halo - $membership_width)}]
put_memory [lindex $memberships 2] $south_x $core_ly MX

# Check that macros keep their halos and stay inside the core
set placed [concat $memberships $banks]
foreach first $placed {
  set box [$first getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[plain_name $first] lies outside the core"
  }
  foreach second $placed {
    if {$first eq $second} {
      continue
    }
    set other [$second getBBox]
    set gap_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
    set gap_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
    if {max($gap_x, $gap_y) < [microns [expr {2 * $macro_halo}]]} {
      error "[plain_name $first] and [plain_name $second] are closer than two halos"
    }
  }
}

# Cut rows under the macros and their halos
# The kit has no well tap or end cap cells, so this is all that the tap step does.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_macros
