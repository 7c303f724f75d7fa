# Power grid

source [file dirname [info script]]/common.tcl

open_stage 3_scan_swap
set block [ord::get_db_block]
set tech [ord::get_db_tech]

lassign [core_box] core_lx core_ly core_ux core_uy
lassign [notch_corner] notch_x notch_y

# Core grid: ring, rails and top straps
# The keep-out obstructions stop the straps at its edge.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memory grid: Metal5 straps across the Metal4 supply pins of every SRAM
define_pdn_grid -macro -name memories -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# Keep strap ends, which must reach the ring where it turns round the notch
pdngen -skip_trim

# Route the ring round the keep-out notch
# pdngen draws a rectangular ring, so its south-east corner and the pad stubs
# there are cut back, and each net is led round the notch at the same offset
# from the rows.
set half_width [expr {$ring_width / 2.0}]
set ring_nets {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {expr {$value / 1000.0}}]
      lassign $box x0 y0 x1 y1
      if {[$sbox isVia]} {
        if {$x0 > $notch_x && $y1 < $notch_y} {
          odb::dbSBox_destroy $sbox
        }
        continue
      }
      if {[$sbox getWireShapeType] ni {RING STRIPE}} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer ne "" && (($x0 >= $core_ux && $y1 <= $notch_y) || ($y1 <= $core_ly && $x0 >= $notch_x))} {
        odb::dbSBox_destroy $sbox
        continue
      }
      if {[$sbox getWireShapeType] ne "RING"} {
        continue
      }
      if {$layer eq [lindex $ring_layers 1] && $y1 < $core_ly} {
        set offset [expr {$core_ly - ($y0 + $y1) / 2.0}]
        dict set ring_nets $net_name offset $offset
        dict set ring_nets $net_name south [list $sbox $x0 $y0 $y1]
      } elseif {$layer eq [lindex $ring_layers 0] && $x0 > $core_ux} {
        dict set ring_nets $net_name east [list $sbox $x0 $x1 $y1]
      }
    }
  }
}

foreach net_name [dict keys $ring_nets] {
  set offset [dict get $ring_nets $net_name offset]
  lassign [dict get $ring_nets $net_name south] south_box south_x0 south_y0 south_y1
  lassign [dict get $ring_nets $net_name east] east_box east_x0 east_x1 east_y1
  set swire [$south_box getSWire]
  set vertical_layer [$tech findLayer [lindex $ring_layers 0]]
  set horizontal_layer [$tech findLayer [lindex $ring_layers 1]]
  set turn_x [expr {$notch_x + $offset}]
  set turn_y [expr {$notch_y - $offset}]
  set east_x [expr {($east_x0 + $east_x1) / 2.0}]

  odb::dbSBox_destroy $south_box
  odb::dbSBox_destroy $east_box
  foreach {layer x0 y0 x1 y1} [list \
      $horizontal_layer $south_x0 $south_y0 [expr {$turn_x + $half_width}] $south_y1 \
      $vertical_layer [expr {$turn_x - $half_width}] $south_y0 [expr {$turn_x + $half_width}] [expr {$turn_y + $half_width}] \
      $horizontal_layer [expr {$turn_x - $half_width}] [expr {$turn_y - $half_width}] $east_x1 [expr {$turn_y + $half_width}] \
      $vertical_layer $east_x0 [expr {$turn_y - $half_width}] $east_x1 $east_y1] {
    odb::dbSBox_create $swire $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1] RING
  }
  puts [format "Grid: %s ring turns round the notch at (%.2f, %.2f)" $net_name $turn_x $turn_y]
}
if {[dict size $ring_nets] != 2} {
  error "found the ring of [dict size $ring_nets] nets, expected VDD and VSS"
}

# Run the ring into the north and south supply pads
# pdngen joins only the east and west pads to the ring. The pads' core rails
# lie on TopMetal1 for vss, next to the core edge, and on TopMetal2 for vdd,
# behind it. VSS stubs run on TopMetal1 from the inner VSS ring, under the
# outer VDD ring, and are joined to their ring by the pass below. VDD stubs run
# on TopMetal2 from the outer VDD ring and go in after that pass, so that it
# puts no via into the pad.
proc pad_stubs {net_name} {
  global core_ly core_uy pad_stub_width pad_rail_depth ring_layers
  set block [ord::get_db_block]
  set stubs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} $net_name]} {
      continue
    }
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}] px0 py0 px1 py1
    if {$py0 >= $core_uy} {
      set sign 1
      set pad_edge $py0
    } elseif {$py1 <= $core_ly} {
      set sign -1
      set pad_edge $py1
    } else {
      continue
    }

    # Find this net's ring above or below the pad
    set ring {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING" || [[$sbox getTechLayer] getName] ne [lindex $ring_layers 1]} {
          continue
        }
        set y0 [expr {[$sbox yMin] / 1000.0}]
        set y1 [expr {[$sbox yMax] / 1000.0}]
        if {[$sbox xMin] / 1000.0 <= $px0 && [$sbox xMax] / 1000.0 >= $px1 && ($pad_edge - $y0) * $sign > 0
            && ($pad_edge - $y0) * $sign < 60.0} {
          set ring [list $y0 $y1]
        }
      }
    }
    if {$ring eq ""} {
      error "no $net_name ring beside pad [$inst getName]"
    }
    set start [expr {([lindex $ring 0] + [lindex $ring 1]) / 2.0}]
    set end [expr {$pad_edge + $sign * [dict get $pad_rail_depth $net_name]}]
    set layer [dict get {VDD TopMetal2 VSS TopMetal1} $net_name]

    # Shift the stub along the pad until no wire of the other net crosses its path
    set other [$block findNet [dict get {VDD VSS VSS VDD} $net_name]]
    set low [expr {min($start, $end)}]
    set high [expr {max($start, $end)}]
    set middle [expr {($px0 + $px1) / 2.0}]
    set placed 0
    foreach shift {0 -4 4 -8 8 -12 12 -16 16 -20 20} {
      set x0 [expr {$middle + $shift - $pad_stub_width / 2.0}]
      set x1 [expr {$middle + $shift + $pad_stub_width / 2.0}]
      set clear 1
      foreach swire [$other getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} {
            continue
          }
          if {[$sbox xMin] / 1000.0 < $x1 + 3.0 && [$sbox xMax] / 1000.0 > $x0 - 3.0
              && [$sbox yMin] / 1000.0 < $high && [$sbox yMax] / 1000.0 > $low} {
            set clear 0
          }
        }
      }
      # A wire of the own net that the stub neither meets nor clears leaves a spacing fault
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer
              || [$sbox yMin] / 1000.0 >= $high || [$sbox yMax] / 1000.0 <= $low} {
            continue
          }
          set gap [expr {max([$sbox xMin] / 1000.0 - $x1, $x0 - [$sbox xMax] / 1000.0)}]
          if {$gap > 0.0 && $gap < 3.0} {
            set clear 0
          }
        }
      }
      if {$clear} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no clear path for a $net_name stub into pad [$inst getName]"
    }
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] \
      [microns $x0] [microns $low] [microns $x1] [microns $high] STRIPE
    lappend stubs [$inst getName]
  }
  puts "Grid: $net_name stubs into [llength $stubs] pads on the north and south edges"
}
pad_stubs VSS

# Supply vias of the block, each as net, via and box
proc supply_vias {} {
  set vias {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          dict set vias [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $sbox
        }
      }
    }
  }
  return $vias
}

# Join the new ring pieces to the straps and to each other
set vias_before [supply_vias]
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name notch
add_pdn_connect -grid notch -layers $ring_layers
pdngen

# Take this pass's vias out of the pad cells
# The pass also joins the TopMetal1 and TopMetal2 shapes of each vdd pad's own
# rail, which the pad joins with TopVia2 cuts of its own. An array over them
# breaks the kit's TopVia2 width and space rules (TV2.a, TV2.b) where the cuts
# meet, and carries no current that the pad's cuts do not.
set pad_boxes [lmap inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]]} {
    continue
  }
  $inst getBBox
}]
set removed 0
dict for {key sbox} [supply_vias] {
  if {[dict exists $vias_before $key]} {
    continue
  }
  foreach box $pad_boxes {
    if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
        && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
      odb::dbSBox_destroy $sbox
      incr removed
      break
    }
  }
}
puts "Grid: $removed vias of the ring pass taken out of the pad cells"
pad_stubs VDD

# Take the supply vias out of the bond pads
# pdngen stacks vias through the supply pads' bond pads, whose pin spans
# Metal2 to TopMetal2, and the kit allows no TopVia2 under the pad opening.
# The pads meet their bond pads on TopMetal2 at the edge, which needs no via.
set bond_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bond_pad} {
    continue
  }
  $inst getBBox
}]
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach box $bond_boxes {
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
            && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "Grid: $removed supply vias taken out of the bond pads"

# Fail on any supply pin or wire that the grid does not reach
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $flow_dir/4_grid_$net_name.rpt
}

save_stage 4_grid
