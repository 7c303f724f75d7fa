# Floorplan and pad ring

source [file dirname [info script]]/common.tcl

read_kit slow
read_verilog $::env(NETLIST)
link_design octans
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch -glob [$master getType] {
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
    CORE* { set cell_area [expr {$cell_area + $area}] }
  }
}
puts [format "Floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Fit the core inside the frozen die, on whole sites and rows
foreach library [$db getLibs] {
  if {[set found [$library findSite $site]] ne "NULL"} {
    set site_master $found
  }
}
set site_width [expr {[$site_master getWidth] / 1000.0}]
set row_height [expr {[$site_master getHeight] / 1000.0}]
set pad_depth [expr {[[$db findMaster sg13g2_IOPadIn] getHeight] / 1000.0}]
set margin [expr {$pad_ring_offset + $pad_depth + $ring_space}]
set die_side $die_size
set core_lx [expr {ceil($margin / $site_width) * $site_width}]
set core_ly [expr {ceil($margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + floor(($die_side - $margin - $core_lx) / $site_width) * $site_width}]
set core_uy [expr {$core_ly + floor(($die_side - $margin - $core_ly) / $row_height) * $row_height}]

# Check that the macro columns fit
set membership_master [$db findMaster $membership_cell]
set bank_master [$db findMaster $bank_cell]
set membership_width [expr {[$membership_master getWidth] / 1000.0}]
set membership_height [expr {[$membership_master getHeight] / 1000.0}]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set least_width [expr {max(2 * $membership_width + $spine_width,
                           $strip_width + $macro_halo + 2 * $bank_width + $spine_width)}]
set least_height [expr {$strip_width + 3 * $macro_halo + $membership_height + $membership_channel
                        + 4 * $bank_height + 2 * $lane_channel + 2 * $macro_halo
                        + $membership_height + $south_space}]
if {$core_ux - $core_lx < $least_width || $core_uy - $core_ly < $least_height} {
  error [format "the macro columns need a core of %.0f x %.0f um" $least_width $least_height]
}

# Leave the keep-out and its ring band out of the rows
set keepout_lx [expr {$core_ux - $keepout_size}]
set keepout_uy [expr {$core_ly + $keepout_size}]
set notch_x [expr {floor(($keepout_lx - $notch_band - $core_lx) / $site_width) * $site_width + $core_lx}]
set notch_y [expr {ceil(($keepout_size + $notch_band) / $row_height) * $row_height + $core_ly}]

initialize_floorplan \
  -die_area [list 0 0 0 $die_side $die_side $die_side $die_side 0] \
  -core_area [list $core_lx $core_ly $core_lx $core_uy $core_ux $core_uy $core_ux $notch_y \
                   $notch_x $notch_y $notch_x $core_ly] \
  -site $site
puts [format "Floorplan: die %.2f um square, core %.2f x %.2f um" $die_side \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# Tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supply nets of cells, pads and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad ring rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_ring_offset

# Place a pad by its center, since place_pad takes its lower end
proc place_pad_centered {row center pattern} {
  set inst [pad_instance $pattern]
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  place_pad -row $row -location [expr {$center - $width / 2.0}] [$inst getName]
}

# Place the pads of one edge at even spacing between two ends
proc place_edge {row patterns low high descending} {
  set count [llength $patterns]
  set pitch [expr {($high - $low) / $count}]
  set index 0
  foreach pattern $patterns {
    set step [expr {$descending ? $count - 1 - $index : $index}]
    set center [expr {$low + ($step + 0.5) * $pitch}]
    place_pad_centered $row $center $pattern
    incr index
  }
}

set row_low [expr {$pad_ring_offset + $pad_depth}]
set row_high [expr {$die_side - $pad_ring_offset - $pad_depth}]
set keepout_clear_x [expr {$notch_x - $pad_keepout_clearance}]
set keepout_clear_y [expr {$notch_y + $pad_keepout_clearance}]

# Keep south and east pads clear of the keep-out, whose ring band they cannot reach
place_edge IO_NORTH $pad_order(north) $row_low $row_high 0
place_edge IO_SOUTH $pad_order(south) $row_low $keepout_clear_x 0
place_edge IO_EAST $pad_order(east) $keepout_clear_y $row_high 1

# Group the load pads around load_clk in the middle of the west edge
set center_index [lsearch -exact $pad_order(west) $west_center_pad]
set middle [expr {$die_side / 2.0}]
set signal_first 2
set signal_last [expr {[llength $pad_order(west)] - 3}]
for {set index $signal_first} {$index <= $signal_last} {incr index} {
  set location [expr {$middle + ($center_index - $index) * $west_signal_pitch}]
  place_pad_centered IO_WEST $location [lindex $pad_order(west) $index]
}
set group_top [expr {$middle + ($center_index - $signal_first + 0.5) * $west_signal_pitch}]
set group_bottom [expr {$middle + ($center_index - $signal_last - 0.5) * $west_signal_pitch}]
place_edge IO_WEST [lrange $pad_order(west) 0 [expr {$signal_first - 1}]] $group_top $row_high 1
place_edge IO_WEST [lrange $pad_order(west) [expr {$signal_last + 1}] end] $row_low $group_bottom 1

# Corners, fillers, abutment and bond pads
place_corners $pad_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
global_connect
set signal_pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend signal_pads [$inst getName]
  }
}
place_bondpad -bond $bond_pad -offset $bond_pad_offset $signal_pads
remove_io_rows

# Draw each signal port on the bond pad's Metal5
# The bond pad carries its pin from Metal2 to TopMetal2, and a port on
# TopMetal2 would take its net above the top signal layer.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    if {[llength $boxes] != 1 || [lindex $boxes 0 0] eq $port_layer} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set replacement [odb::dbBPin_create $bterm]
    odb::dbBox_create $replacement [[ord::get_db_tech] findLayer $port_layer] {*}[lrange [lindex $boxes 0] 1 end]
    $replacement setPlacementStatus $status
    incr moved
  }
}
puts "Floorplan: $moved signal ports drawn on $port_layer"

# Block the keep-out for cells, wires, vias and fill
set keepout [list [microns $keepout_lx] [microns $core_ly] [microns $core_ux] [microns $keepout_uy]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout
    [odb::dbObstruction_create $block $layer {*}$keepout] setFillObstruction
  }
}

# Guide the load and SPI logic into strips beside their pads
proc make_strip {name patterns box} {
  set members [instances_of $patterns]
  if {[llength $members] == 0} {
    puts "Floorplan: strip $name has no cells yet"
    return
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}[lmap value $box {microns $value}]
  $region setRegionType INCLUSIVE
  foreach inst $members {
    $region addInst $inst
  }
  puts "Floorplan: strip $name holds [llength $members] cells"
}

set membership_bottom [expr {$core_uy - $strip_width - $macro_halo - $membership_height - $macro_halo}]
make_strip west_strip $west_strip_cells \
  [list $core_lx $notch_y [expr {$core_lx + $strip_width}] $membership_bottom]

# Hold the SPI logic to the span of its pads, and the reset control east of it
# The two strips must not overlap, or the legalizer finds no rows for one.
set spi_centers [lmap pattern $spi_pads {
  set box [[pad_instance $pattern] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2000.0}
}]
set spi_lx [expr {max($core_lx, [tcl::mathfunc::min {*}$spi_centers] - $spi_strip_margin)}]
set spi_ux [expr {min($core_ux, [tcl::mathfunc::max {*}$spi_centers] + $spi_strip_margin)}]
make_strip north_strip $north_strip_cells \
  [list $spi_ux [expr {$core_uy - $strip_width}] $core_ux $core_uy]
set spi_members [instances_of $spi_strip_cells]

# Add the gates that make the SPI reset from spi_cs_n and rst_n
proc reset_cone {insts depth} {
  set found {}
  set front $insts
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ($level == 0 && [[$iterm getMTerm] getName] ni {RESET_B SET_B})} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set cell [$driver getInst]
          set master [$cell getMaster]
          if {[$driver isOutputSignal] && [$master getType] eq "CORE" && ![$master isSequential]
              && $cell ni $found && $cell ni $insts} {
            lappend found $cell
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $found
}
set spi_reset_gates [reset_cone $spi_members 3]
puts "Floorplan: [llength $spi_reset_gates] reset gates join the SPI strip"
make_strip spi_strip [concat $spi_strip_cells [lmap inst $spi_reset_gates {plain_name $inst}]] \
  [list $spi_lx [expr {$core_uy - $strip_width}] $spi_ux $core_uy]

# Report the sizes for the checker
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $keepout_size ** 2}]
puts [format "Floorplan: synthesized cells and SRAMs fill %.1f %% of the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage 1_floorplan
