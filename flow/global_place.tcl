# Global placement

source [file dirname [info script]]/common.tcl

open_stage 4_grid
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Thin out the cells at the lane channel mouths
# Every wire from a channel to the spine turns down beside the pair's lower
# bank, so the vertical layers there fill up before the rest of the spine.
lassign [core_box] core_lx core_ly core_ux core_uy
set middle [expr {($core_lx + $core_ux) / 2.0}]
foreach inst [instances_of {*u_bank_ram.u_macro}] {
  if {[$inst getOrient] ne "MX"} {
    continue
  }
  set box [$inst getBBox]
  set top [expr {[$box yMax] / 1000.0 + $mouth_height / 2.0}]
  set bottom [expr {[$box yMin] / 1000.0 - $macro_halo}]
  if {[$box xMax] / 1000.0 < $middle} {
    set edge [expr {[$box xMax] / 1000.0 + $macro_halo}]
    set mouth [list $edge $bottom [expr {$edge + $mouth_width}] $top]
  } else {
    set edge [expr {[$box xMin] / 1000.0 - $macro_halo}]
    set mouth [list [expr {$edge - $mouth_width}] $bottom $edge $top]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value $mouth {microns $value}]]
  $blockage setMaxDensity $mouth_density
  puts [format "Global place: mouth of %s at (%.0f %.0f %.0f %.0f) up to %d %%" \
    [plain_name $inst] {*}$mouth $mouth_density]
}

# Put the root-level gates at the clock hub
# Their loads are then placed against the gates' final places, and so are the
# scan enable pins that the next stages join to its tree.
lassign [clock_hub] hub_x hub_y
puts "Global place: [llength [place_root_gates $hub_x $hub_y]] root-level gates at the hub"

# Put the SPI test clock mux at the hub's end of the SPI strip
# Its test input hangs on a spur from the always-on gate at the hub, and the
# spur toggles with the core clock while the chip idles. Left to the placer,
# the mux went to either end of the strip as the logic changed: the spur was
# 1,114 um long at the east end and 1,781 um at the west end.
set strip [[ord::get_db_block] findRegion spi_strip]
set strip_box [lindex [$strip getBoundaries] 0]
lassign $spi_clock_mux_offset dx dy
foreach mux [instances_of $spi_clock_mux_cell] {
  place_on_row $mux [expr {[$strip_box xMax] / 1000.0 + $dx}] [expr {[$strip_box yMin] / 1000.0 + $dy}]
  $mux setPlacementStatus FIRM
  set mux_box [$mux getBBox]
  puts [format "Global place: %s at (%.1f, %.1f)" [plain_name $mux] [expr {[$mux_box xMin] / 1000.0}] \
    [expr {[$mux_box yMin] / 1000.0}]]
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage_timing 5_global_place

save_stage 5_global_place
