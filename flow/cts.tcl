# Clock tree

source [file dirname [info script]]/common.tcl

open_stage 7_detail_place 0 {slow fast}
read_sdc -mode func $sdc_file
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Find the hub in the spine between the bank columns
lassign [core_box] core_lx core_ly core_ux core_uy
lassign [clock_hub] hub_x hub_y west_edge east_edge
puts [format "Clock tree: spine from %.1f to %.1f um, hub at (%.1f, %.1f)" $west_edge $east_edge $hub_x $hub_y]

# Run the core clock trunk from its pad down the spine
# Each buffer is put behind the driver of the net before it, so the last one
# drives every load of core_clk from the hub.
set pad [pad_instance $core_clock_pad]
set pad_box [$pad getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2000.0}]
set trunk_net [[$pad findITerm p2c] getNet]

set trunk_length [expr {$core_uy - $hub_y}]
set trunk_stages [expr {int(ceil($trunk_length / $trunk_pitch))}]
set trunk_cells {}
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  set fraction [expr {double($stage) / $trunk_stages}]
  set x [expr {$pad_x + ($hub_x - $pad_x) * $fraction}]
  set y [expr {$core_uy - 5.0 - ($core_uy - 5.0 - $hub_y) * $fraction}]
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net [$trunk_net getName] -location [list $x $y] \
    -buffer_name core_clk_trunk_$stage -net_name core_clk_trunk_$stage]
  lappend trunk_cells $buffer
  set trunk_net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
}
set hub_net $trunk_net
puts [format "Clock tree: core_clk trunk of %d buffers over %.0f um" [llength $trunk_cells] $trunk_length]

# Gather the root-level gates round the hub
# The global placement stage put them there already, and they stay.
set gates [place_root_gates $hub_x $hub_y]
puts "Clock tree: [llength $gates] root-level gates at the hub"

# Name a register by itself and an inferred clock gate by most of its registers
proc unit_name {inst} {
  global test_clock_gate
  if {[[$inst getMaster] getName] ne $test_clock_gate} {
    return [plain_name $inst]
  }
  set units [dict create]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      dict incr units [join [lrange [split [plain_name [$iterm getInst]] .] 0 1] .]
    }
  }
  set best ""
  set most 0
  dict for {unit count} $units {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best.[plain_name $inst]
}

# Sort the hub's loads into the west and east lanes, the two halves of the BIST clock gates, the other gates and the rest
set groups [dict create west {} east {} bist_west {} bist_east {} centre {} rest {}]
foreach iterm [$hub_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {$inst in $gates} {
    if {[regexp {g_bank\[(\d+)\]} [plain_name $inst] match bank]} {
      dict lappend groups [expr {$bank < 4 ? "west" : "east"}] $pin
    } elseif {[regexp {g_bist_clock\[(\d+)\]} [plain_name $inst] match ram]} {
      dict lappend groups [expr {$ram < 6 ? "bist_west" : "bist_east"}] $pin
    } else {
      dict lappend groups centre $pin
    }
  } else {
    dict lappend groups rest $pin
  }
}

# Give the accept unit a branch of its own below the run gate
set run_gate [instances_of $run_gate_pattern]
set run_net [[[lindex $run_gate 0] findITerm GCLK] getNet]
set accept_pins {}
foreach iterm [$run_net getITerms] {
  if {![$iterm isOutputSignal] && [string match $accept_registers [unit_name [$iterm getInst]]]} {
    lappend accept_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set run_box [[lindex $run_gate 0] getBBox]
set accept_root [insert_buffer -buffer_cell $tap_buffer -load_pins $accept_pins \
  -location [list [expr {[$run_box xMin] / 1000.0}] [expr {[$run_box yMin] / 1000.0 - $gate_pitch / 2.0}]] \
  -buffer_name core_clk_accept -net_name core_clk_accept]
puts "Clock tree: accept unit branch drives [llength $accept_pins] registers and gates"

# Drive each group from a tap beside the hub
set taps {}
foreach {side dx dy} $hub_taps {
  lappend taps [insert_buffer -buffer_cell $tap_buffer -load_pins [dict get $groups $side] \
    -location [list [expr {$hub_x + $dx * $gate_pitch}] [expr {$hub_y + $dy * $gate_pitch}]] \
    -buffer_name core_clk_tap_$side -net_name core_clk_tap_$side]
  puts "Clock tree: tap $side drives [llength [dict get $groups $side]] pins"
}

# Keep the trunk, taps and gates as drawn
foreach cell [concat $trunk_cells $taps [list $accept_root]] {
  set_dont_touch $cell
}
detailed_placement

# Hold the root-level gates at the hub
# The tree builder otherwise moves each gate towards its registers, which
# leaves the gated trees starting at different delays.
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# Hold the test clock muxes off the always-on branch while the trees are built
# The tree builder balanced the muxes' test inputs against the core's
# registers and strung up to 1.5 ns of buffers before them, so every register
# behind the muxes came later by that much, and spi_miso missed its output
# budget in shift and capture. The muxes get a spur of their own instead.
set always_on_net [[[lindex [instances_of $always_on_gate_cell] 0] findITerm GCLK] getNet]
set test_muxes [instances_of $test_clock_mux_cells]
foreach mux $test_muxes {
  [$mux findITerm A1] disconnect
}

# Build the trees below the hub and in the load and SPI domains
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -max_skew $max_clock_skew
set_propagated_clock [all_clocks]

# Run a spur from the always-on gate to each test clock mux
# Its buffers stand up to spur_pitch apart on the straight line from the
# gate, the first beside it.
set gate_box [[lindex [instances_of $always_on_gate_cell] 0] getBBox]
set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2000.0}]
set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2000.0}]
foreach mux $test_muxes {
  [$mux findITerm A1] connect $always_on_net
  set mux_box [$mux getBBox]
  set mux_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2000.0}]
  set mux_y [expr {([$mux_box yMin] + [$mux_box yMax]) / 2000.0}]
  set length [expr {abs($mux_x - $gate_x) + abs($mux_y - $gate_y)}]
  set stages [expr {max(1, int(ceil($length / $spur_pitch)))}]
  set pin [get_pins "[$mux getName]/A1"]
  set name [string map {u_core. {} .u_cell {} . _} [plain_name $mux]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {$gate_x + ($mux_x - $gate_x) * $fraction}]
    set y [expr {$gate_y + ($mux_y - $gate_y) * $fraction}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name ${name}_spur_$stage -net_name ${name}_spur_$stage]
    set_dont_touch $buffer
  }
  puts [format "Clock tree: spur of %d buffers over %.0f um to %s" $stages $length [plain_name $mux]]
}
# Take out the delay the tree builder put before the SRAM-only gates
# The builder balances the membership and BIST clock gates, whose branches
# hold only SRAM clock pins, against the register branches, with a chain of
# small single-load buffers before each gate. That chain made the membership
# SRAMs' clock 0.7 ns later than the BIST comparator registers', which cost
# the read paths into them the most setup of the design. Each gate's clock
# input is moved to the net before its chain.
proc single_load_buffer {net} {
  global chain_buffer_cells
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $chain_buffer_cells} {
    return ""
  }
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] != 1} {
    return ""
  }
  return [$driver getInst]
}
# The load domain's leaf buffers and gates, and the always-on gate, lose theirs too
# In shift the load domain is clocked from the always-on gate through its test
# clock mux, and with the chains it came 1.6 ns after the core's registers,
# over the port skew limit of 1.2 ns.
set chain_ends {}
foreach gate [instances_of [concat $sram_gate_cells $always_on_gate_cell $load_gate_cells]] {
  lappend chain_ends [list [$gate getName] CLK]
}
foreach inst [instances_of $load_domain_cells] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      set leaf [list [[$iterm getInst] getName] A]
      if {$leaf ni $chain_ends} {
        lappend chain_ends $leaf
      }
    }
  }
}
foreach entry $chain_ends {
  lassign $entry name pin
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    continue
  }
  set end [$gate findITerm $pin]
  set net [$end getNet]
  set chain {}
  while {[set buffer [single_load_buffer $net]] ne ""} {
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  $end connect $net
  foreach buffer $chain {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  puts "Clock tree: [llength $chain] chain buffers before [plain_name $gate] taken out"
}

# Take the single-load chains out of the always-on branch as well
# The builder pads that branch to the latency of the gated branches, and it is
# the one that runs while the chip idles: its clock buffers were the largest
# part of the idle power. Each end below a chain, a register, gate or tree
# buffer with more than one load, moves to the net before the chain. Hold
# repair below pads what the earlier clock leaves short.
set always_on_ends {}
set tree_nets [list [[[lindex [instances_of $always_on_gate_cell] 0] findITerm GCLK] getNet]]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match clkbuf_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend tree_nets [$output getNet]
      if {[single_load_buffer [$output getNet]] eq $inst} {
        continue
      }
    }
    lappend always_on_ends $iterm
  }
}
set always_on_removed 0
foreach end $always_on_ends {
  set net [$end getNet]
  set chain {}
  while {[set buffer [single_load_buffer $net]] ne ""} {
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  $end connect $net
  foreach buffer $chain {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  incr always_on_removed [llength $chain]
}
puts "Clock tree: $always_on_removed chain buffers taken out of the always-on branch"

# Move the always-on gate onto its tap, ahead of the tree builder's buffers
# In shift the load and SPI domains are clocked from this gate through the test
# clock muxes and their spur, and the buffers the builder put between the tap
# and the gate made the load domain's registers the latest of the design.
foreach gate [instances_of $always_on_gate_cell] {
  set net [[$gate findITerm CLK] getNet]
  set moved 0
  while {1} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr moved
  }
  if {$moved > 0} {
    [$gate findITerm CLK] connect $net
    puts "Clock tree: [plain_name $gate] moved past $moved tree buffers onto [$net getName]"
  }
}
detailed_placement

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_via_resistance

# Add the test modes at both corners
# They come in only now, because in shift core_clk reaches the load and SPI
# registers through the test clock muxes, and the tree builder would balance
# those trees against the core's.
read_test_modes

# Give the SPI registers on the inverted clock a reset branch of their own
# spi_cs_n releases them on the edge that launches it, so their removal check
# wants delay, while the same release must reach the rising-edge registers
# before the next edge. Hold repair then pads this branch alone.
set falling_resets {}
foreach inst [instances_of $spi_strip_cells] {
  if {[$inst findITerm RESET_B] ne "NULL" && [on_inverted_clock $inst]} {
    lappend falling_resets [get_pins "[$inst getName]/RESET_B"]
  }
}
if {[llength $falling_resets] > 0} {
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $falling_resets -load_pins_on_diff_nets \
    -buffer_name spi_falling_reset -net_name spi_falling_reset
}
puts "Clock tree: [llength $falling_resets] SPI registers on the inverted clock get their own reset branch"

# Freeze the reset inputs' buffer trees as placed
# Later repairs string buffers along reset nets against crosstalk, which
# here cost rst_n its bound and spi_cs_n its release before the next spi_sclk
# edge. The trees from placement already meet the slew limits. For spi_cs_n
# the net behind its first gate is held too, since it feeds the SPI reset.
proc freeze_tree {net} {
  set_dont_touch [get_nets [$net getName]]
  set count 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {[$output getNet] ne "NULL"} {
      incr count [freeze_tree [$output getNet]]
    }
  }
  return $count
}
foreach pattern $frozen_reset_pads {
  set net [[[pad_instance $pattern] findITerm p2c] getNet]
  puts "Clock tree: [freeze_tree $net] nets of the [plain_name [pad_instance $pattern]] tree frozen"
}
set release_net [[[pad_instance $spi_release_pad] findITerm p2c] getNet]
foreach iterm [$release_net getITerms] {
  if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set output [lindex [lmap other [[$iterm getInst] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
    set_dont_touch [get_nets [[$output getNet] getName]]
  }
}

# Pad that branch with delay cells until its removal check holds
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_via_resistance
proc worst_removal {pins} {
  estimate_parasitics -placement
  set worst 1e9
  foreach pin $pins {
    foreach scene {slow fast} {
      set slack [get_property [get_pins [get_full_name $pin]] slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set delay_cells 0
while {[llength $falling_resets] > 0 && [worst_removal $falling_resets] < $hold_margin + 0.05 && $delay_cells < 8} {
  set branch [[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $falling_resets 0]]]] findITerm RESET_B] getNet]
  insert_buffer -buffer_cell $reset_delay_cell -net [$branch getName] \
    -buffer_name spi_falling_reset_delay -net_name spi_falling_reset_delay
  incr delay_cells
}
puts [format "Clock tree: %d delay cells on that branch, removal slack %.3f ns" $delay_cells [worst_removal $falling_resets]]

# Repair setup, and hold in every mode at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $flow_dir/8_cts.placement.rpt
global_connect

estimate_parasitics -placement
report_stage_timing 8_cts
foreach scene [get_scenes] {
  puts [format "Timing: 8_cts scene %s setup %.3f ns, hold %.3f ns" [get_name $scene] \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_design_area

save_stage 8_cts
