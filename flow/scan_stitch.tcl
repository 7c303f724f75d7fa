# Scan chain stitching

source [file dirname [info script]]/common.tcl

open_stage 5_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Find the output pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back to the pad or cell that makes its clock
# Buffers, inverters and clock gates pass the clock on, and a test clock mux
# passes its functional input, so flops of one functional clock share a domain.
proc clock_domain {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* { set input A }
      sg13g2_inv_* { set input A; set inverted [expr {!$inverted}] }
      sg13g2_*lgcp_* { set input CLK }
      sg13g2_mux2_* { set input A0 }
      default { return [list [plain_name $inst] $inverted] }
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

# Collect the scan flops by clock domain
set scan_masters [dict values $scan_cells]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  dict lappend domains $domain $inst
}
dict for {domain members} $domains {
  puts "Scan stitch: domain [lindex $domain 0] [expr {[lindex $domain 1] ? {falling} : {rising}}] holds [llength $members] flops"
}

# Order each domain along rows of the core, in alternate directions
set band [microns 40]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Put small clock sources first, and falling before rising within one source
set sizes [dict create]
dict for {domain members} $domains {
  dict incr sizes [lindex $domain 0] [llength $members]
}
set order {}
foreach source [lsort -command {apply {{a b} {
    upvar sizes sizes
    expr {[dict get $sizes $a] - [dict get $sizes $b]}
  }}} [dict keys $sizes]] {
  foreach inverted {1 0} {
    if {[dict exists $domains [list $source $inverted]]} {
      lappend order [list $source $inverted]
    }
  }
}
# End no domain's run on the first stage of a synchronizer
# The run's last flop feeds the lock-up latch or the next domain, and a first
# stage must feed nothing but its second stage.
proc is_first_stage {inst} {
  global synchronizer_first_stage
  return [string match $synchronizer_first_stage [plain_name $inst]]
}
proc tail_not_first_stage {insts} {
  set last [expr {[llength $insts] - 1}]
  if {$last < 1 || ![is_first_stage [lindex $insts $last]]} {
    return $insts
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $insts $index]]} {
      set moved [lindex $insts $index]
      return [concat [lreplace $insts $index $index] [list $moved]]
    }
  }
  return $insts
}
set flops {}
foreach domain $order {
  foreach inst [tail_not_first_stage [serpentine [dict get $domains $domain] $band]] {
    lappend flops [list $inst [lindex $domain 0]]
  }
}
set total [llength $flops]
if {$total < $scan_chains} {
  error "only $total scan flops for $scan_chains chains"
}

# Cut the order into chains of equal length
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  lappend chains [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
}

# End no chain on the first stage of a synchronizer
set fixed {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {[is_first_stage [lindex $chain $last 0]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $chain $index]
      if {![is_first_stage [lindex $candidate 0]] && [lindex $candidate 1] eq [lindex $chain $last 1]} {
        set chain [lreplace $chain $index $index]
        lappend chain $candidate
        break
      }
    }
  }
  lappend fixed $chain
}
set chains $fixed

# Make a cell beside an instance
proc add_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Make a net for a new connection
set net_count 0
proc new_net {} {
  global net_count
  incr net_count
  return [odb::dbNet_create [ord::get_db_block] scan_net_$net_count]
}

# Find the core side of the test_mode pad
set test_mode_net [[[pad_instance $test_mode_pad] findITerm p2c] getNet]
if {$test_mode_net eq "NULL"} {
  error "test_mode pad drives no net"
}

# Stitch each chain from its scan input pad to its scan output pad
set report [open $flow_dir/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set in_pad [pad_instance [lindex $scan_in_pads $chain]]
  set out_pad [pad_instance [lindex $scan_out_pads $chain]]
  set previous_net [[$in_pad findITerm p2c] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [new_net]
    [$in_pad findITerm p2c] connect $previous_net
  }
  set previous_domain [lindex $members 0 1]
  set previous_flop NULL
  set chain_lockups 0
  foreach member $members {
    lassign $member inst domain
    if {$domain ne $previous_domain} {
      set latch [add_cell $lockup_cell scan_lockup_$lockups $previous_flop]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]

      # Tie the latch's reset high with a tie cell of its own
      # The tie is kept whole, since tie repair would otherwise name new ties after
      # the latch, and the constraints find the latches by their name.
      set tie [add_cell [lindex $tie_high 0] scan_tie_$lockups $previous_flop]
      set tie_net [new_net]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      $tie setDoNotTouch 1
      set previous_net [new_net]
      [$latch findITerm Q] connect $previous_net
      puts $report "chain $chain lockup [$latch getName] [lindex $previous_domain] [lindex $domain]"
      incr lockups
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net]
      [$inst findITerm Q] connect $previous_net
    }
    set previous_domain $domain
    set previous_flop $inst
    puts $report "chain $chain flop [plain_name $inst] $domain"
  }

  # Drive the scan output pad from the last flop through a gate, dropping its tie cell
  # The gate holds scan_out at 0 in function, as the interface requires.
  set gate [add_cell $scan_out_gate_cell scan_out_gate_$chain $previous_flop]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode_net
  set gate_net [new_net]
  [$gate findITerm X] connect $gate_net
  set out_pin [$out_pad findITerm c2p]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $gate_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set old_driver [driver_of $old_net]
    if {$old_driver ne "NULL"} {
      odb::dbInst_destroy [$old_driver getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts [format "Scan stitch: chain %d holds %d flops and %d lock-up latches, %s to %s" \
    $chain [llength $members] $chain_lockups [plain_name $in_pad] [plain_name $out_pad]]
}
close $report

global_connect

save_stage 6_scan_stitch
