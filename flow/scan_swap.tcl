# Scan flop swap

source [file dirname [info script]]/common.tcl

open_stage 2_macros 0
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable behind its pad
set scan_enable [[[pad_instance $scan_enable_pad] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "scan enable pad drives no net"
}

# Replace each flop by its scan twin, keeping name, nets and strip
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_cells $master]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_cells $master]]
  set name [$inst getName]
  set region [$inst getRegion]
  set replacement [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$replacement findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $replacement rename $name
  if {$region ne "NULL"} {
    $region addInst $replacement
  }
  dict incr counts $master
}

set total 0
dict for {master count} $counts {
  puts "Scan swap: $count $master"
  incr total $count
}
puts "Scan swap: $total flops now scan flops"

# Open every inferred clock gate in test mode
# Synthesis ties the test enable of the gates that it infers low, so each is
# moved onto scan_en, and a tie cell left driving nothing goes.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $test_clock_gate} {
    continue
  }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  set tied 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 0
      }
    }
  }
  if {!$tied} {
    continue
  }
  $pin disconnect
  $pin connect $scan_enable
  incr opened
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  } elseif {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Scan swap: $opened clock gates moved onto scan_en"

# Reconnect the supplies of the new cells
global_connect

save_stage 3_scan_swap
