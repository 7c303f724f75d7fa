# ECO 1 layout

source [file dirname [info script]]/../../flow/common.tcl

set base_db $::env(BASE_DB)
set base_chains $::env(BASE_CHAINS)
set eco_dir $::env(ECO_DIR)
# ECO_STITCH=0 leaves the new register off the chains, for the bad case of the chain check
set stitch [expr {[info exists ::env(ECO_STITCH)] ? $::env(ECO_STITCH) : 1}]
if {$stitch ni {0 1}} {
  error "ECO 1: ECO_STITCH must be 0 or 1, not $stitch"
}
read_kit slow
read_db $base_db
set block [ord::get_db_block]

# Find base cells by their plain names
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [plain_name $inst] $inst
}
proc cell {name} {
  global cells
  if {![dict exists $cells $name]} {
    error "ECO 1: the base has no cell $name"
  }
  return [dict get $cells $name]
}
proc output_net {name pin} {
  set net [[[cell $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO 1: $name/$pin drives no net"
  }
  return $net
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Gate that makes a register's next state, behind its inverters and buffers
proc data_gate {name} {
  set net [[[cell $name] findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "ECO 1: no gate drives the data input of $name"
}

# Select of the hold multiplexer in front of a register with an enable
# Synthesis maps the multiplexer onto an AND-OR-invert gate that takes the
# register's own output with the select inverted and the new value with the
# select itself, so the select is the input whose inverse is another input.
proc hold_select {name} {
  set gate [data_gate $name]
  set inputs [input_nets $gate]
  if {[[[cell $name] findITerm Q] getNet] ni $inputs} {
    error "ECO 1: [plain_name $gate] in front of $name does not hold its output"
  }
  set selects {}
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_inverter [$driver getInst]]} {
      set select [[[$driver getInst] findITerm A] getNet]
      if {$select in $inputs} {
        lappend selects $select
      }
    }
  }
  if {[llength $selects] != 1} {
    error "ECO 1: [plain_name $gate] in front of $name has [llength $selects] selects, not one"
  }
  return [lindex $selects 0]
}

# Registers in the fan-in of a net, through gates alone
proc fanin_registers {net} {
  set found {}
  set queue [list $net]
  set seen [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lappend found "port [plain_name $net]"
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found [plain_name $inst]
      continue
    }
    foreach input [input_nets $inst] {
      if {$input ni $seen} {
        lappend seen $input
        lappend queue $input
      }
    }
  }
  return [lsort -unique $found]
}

# Input of a gate whose fan-in is a set of registers alone
proc input_from {inst pattern} {
  set matches {}
  foreach net [input_nets $inst] {
    set registers [fanin_registers $net]
    if {[llength $registers] && [llength [lsearch -all -inline -not -glob $registers $pattern]] == 0} {
      lappend matches $net
    }
  }
  if {[llength $matches] != 1} {
    error "ECO 1: [plain_name $inst] has [llength $matches] inputs from $pattern alone, not one"
  }
  return [lindex $matches 0]
}

# Registers that the change joins
set enable_flop {u_core.u_control.interrupt_enable[0]$_DFFE_PN0P_}
set irq_flop {u_core.u_control.irq$_DFF_PN0_}
set read_flop {u_core.u_control.reg_read_data[2]$_DFFE_PN0P_}
set host_clock [[[cell $enable_flop] findITerm CLK] getNet]
set core_reset [[[cell $enable_flop] findITerm RESET_B] getNet]
set irq_next_old [[[cell $irq_flop] findITerm D] getNet]
set read_next_old [[[cell $read_flop] findITerm D] getNet]

# Signals of the register file that it reads
set write_data [output_net {u_core.u_spi_slave.reg_write_data[2]$_DFFE_PN0P_} Q]
set packet_error [output_net {u_core.u_control.packet_error$_DFF_PN0_} Q]
set request [output_net {u_core.u_spi_slave.reg_request$_DFF_PN0_} Q]
set write [output_net {u_core.u_spi_slave.reg_write$_DFFE_PN0P_} Q]
set waiting [output_net {u_core.u_control.readout_waiting$_DFFE_PN0P_} Q]

# Find the write enable of IRQ_ENABLE at the select in front of bit 0
set enable_write [hold_select $enable_flop]
if {[hold_select {u_core.u_control.interrupt_enable[1]$_DFFE_PN0P_}] ne $enable_write} {
  error "ECO 1: IRQ_ENABLE bits 0 and 1 have different write enables"
}
set write_gate [[driver_of $enable_write] getInst]
puts "ECO 1: IRQ_ENABLE write enable [plain_name $enable_write], from [plain_name $write_gate]"

# Find the decode of its address among the inputs of the write enable's gate
set enable_address [input_from $write_gate {u_core.u_spi_slave.reg_address\[*}]
puts "ECO 1: IRQ_ENABLE address decode [plain_name $enable_address]"

# Take the spare groups nearest the registers that each part joins
proc nearest_groups {names count {taken {}}} {
  global spare_prefix
  set targets [lmap name $names {[cell $name] getLocation}]
  set distances {}
  foreach inst [instances_of [list ${spare_prefix}*_flop]] {
    lassign [$inst getLocation] x y
    set total 0.0
    foreach target $targets {
      set total [expr {$total + hypot($x - [lindex $target 0], $y - [lindex $target 1]) / 1000.0}]
    }
    regexp "^${spare_prefix}(\\d+)_flop$" [$inst getName] -> group
    if {$group in $taken} {
      continue
    }
    lappend distances [list $group [expr {$total / [llength $targets]}]]
  }
  set nearest [lrange [lsort -real -index 1 $distances] 0 [expr {$count - 1}]]
  foreach entry $nearest {
    puts [format "ECO 1: spare group %s, %.0f um from %s" {*}$entry [join $names {, }]]
  }
  return [lmap entry $nearest {lindex $entry 0}]
}
set group_a [nearest_groups [list $enable_flop $irq_flop] 1]
# The read-back joins the read data bit where the base's logic drives it, 270 um
# from the register, so that a spare drives that wire rather than the base's
# small gate.
set read_driver [plain_name [[driver_of $read_next_old] getInst]]
puts "ECO 1: read data bit 2 driven by $read_driver"
lassign [nearest_groups [list $read_driver] 2 [list $group_a]] group_b group_c

# Find the net of a signal nearest a spare group that can take one more load
# The signal is followed up through buffers to its source and down the
# buffers below it, and every net on the way with fewer than max_fanout loads
# is a candidate, so no driver exceeds the kit's fanout limit.
proc tap {net group {avoid {}}} {
  global spare_prefix max_fanout
  set source $net
  while {[set driver [driver_of $source]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set source [[[$driver getInst] findITerm A] getNet]
  }
  lassign [[cell ${spare_prefix}${group}_flop] getLocation] x y
  set best NULL
  set queue [list $source]
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    set loads 0
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[is_buffer [$iterm getInst]] && [plain_name [$iterm getInst]] ni $avoid} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set driver [driver_of $candidate]
    if {$loads >= $max_fanout || $driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "ECO 1: no net of [plain_name $net] has room for one more load"
  }
  return $best
}

# Start the incremental route before the netlist changes
global_route -start_incremental

# Connect a spare pin to a net, and keep both nets for rerouting
set touched {}
# A used spare and its tie net lose the dont_touch that kept the repairs off them.
proc join_pin {group kind pin net} {
  global spare_prefix touched
  set inst [cell ${spare_prefix}${group}_$kind]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
proc move_pin {name pin net} {
  global touched
  set iterm [[cell $name] findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend touched $net
}

# Hold IRQ_ENABLE bit 2 in a spare register on the host clock and core reset
set enable [new_net eco1_irq_enable_2]
set enable_next [new_net eco1_irq_enable_2_next]
join_pin $group_a flop CLK [tap $host_clock $group_a]
join_pin $group_a flop RESET_B [tap $core_reset $group_a]
join_pin $group_a flop D $enable_next
join_pin $group_a flop Q $enable
join_pin $group_a mux2 A0 $enable
join_pin $group_a mux2 A1 [tap $write_data $group_a]
join_pin $group_a mux2 S [tap $enable_write $group_a]
join_pin $group_a mux2 X $enable_next

# Add the packet error source to the interrupt
set irq_low [new_net eco1_irq_next_n]
set irq_next [new_net eco1_irq_next]
join_pin $group_a a21oi A1 [tap $packet_error $group_a]
join_pin $group_a a21oi A2 $enable
join_pin $group_a a21oi B1 $irq_next_old
join_pin $group_a a21oi Y $irq_low
join_pin $group_a inv A $irq_low
join_pin $group_a inv Y $irq_next
move_pin $irq_flop D $irq_next

# Return bit 2 on a read of IRQ_ENABLE with no constraint read waiting
# The OR into the read data takes a multiplexer with A1 left on its tie high,
# whose A0-to-X path is the shortest that the spares give on the base's
# critical path into that register.
set idle_read [new_net eco1_read_idle]
set address_request [new_net eco1_read_address_n]
set enable_read [new_net eco1_read_enable_n]
set read_bit [new_net eco1_read_bit]
set read_next [new_net eco1_read_data_2_next]
join_pin $group_b nor2 A [tap $write $group_b]
join_pin $group_b nor2 B [tap $waiting $group_b]
join_pin $group_b nor2 Y $idle_read
join_pin $group_b nand2 A [tap $enable_address $group_b]
join_pin $group_b nand2 B [tap $request $group_b]
join_pin $group_b nand2 Y $address_request
join_pin $group_c nand2 A $idle_read
join_pin $group_c nand2 B $enable
join_pin $group_c nand2 Y $enable_read
join_pin $group_c nor2 A $address_request
join_pin $group_c nor2 B $enable_read
join_pin $group_c nor2 Y $read_bit
join_pin $group_b mux2 A0 $read_next_old
join_pin $group_b mux2 S $read_bit
join_pin $group_b mux2 X $read_next
move_pin $read_flop D $read_next

# Read the chains of the base
set chain_lines {}
set file [open $base_chains]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 4 || [lindex $words 0] ne "chain" || [lindex $words 2] ni {flop lockup}} {
    error "ECO 1: $base_chains: unparsed line: $line"
  }
  lappend chain_lines $words
}
close $file

# Stitch the new register into the chain that passes nearest it
# It goes between two neighbours on the host clock branch, so the hops need no
# lock-up latch, and its scan enable comes off the scan_en tree where a buffer
# has room for one more load, away from the late branch of the inverted clocks.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set register ${spare_prefix}${group_a}_flop
set host_branch [clock_root [cell $enable_flop]]
lassign [[cell $register] getLocation] register_x register_y
proc distance {inst} {
  global register_x register_y
  lassign [$inst getLocation] x y
  return [expr {hypot($x - $register_x, $y - $register_y) / 1000.0}]
}
set nearest {}
foreach words $chain_lines {
  if {[lindex $words 2] eq "flop"} {
    set spacing [distance [cell [lindex $words 3]]]
    if {$nearest eq "" || $spacing < [lindex $nearest 1]} {
      set nearest [list [lindex $words 1] $spacing [lindex $words 3]]
    }
  }
}
lassign $nearest host_chain spacing nearest_flop
puts [format "ECO 1: chain %s passes nearest %s, %.0f um away at %s" $host_chain $register $spacing $nearest_flop]
set hop {}
set previous {}
set position 0
foreach words $chain_lines {
  if {[lindex $words 1] ne $host_chain} {
    continue
  }
  if {[lindex $words 2] ne "flop"} {
    set previous {}
    continue
  }
  set inst [cell [lindex $words 3]]
  if {$previous ne "" && [clock_root $previous] eq $host_branch && [clock_root $inst] eq $host_branch} {
    lassign [$previous getLocation] ax ay
    lassign [$inst getLocation] bx by
    set detour [expr {[distance $previous] + [distance $inst] - hypot($ax - $bx, $ay - $by) / 1000.0}]
    if {$hop eq "" || $detour < [lindex $hop 2]} {
      set hop [list [plain_name $previous] [plain_name $inst] $detour $position]
    }
  }
  set previous $inst
  incr position
}
if {$hop eq ""} {
  error "ECO 1: chain $host_chain has no two neighbours on the host clock branch"
}
lassign $hop flop_before flop_after detour register_position
puts [format "ECO 1: chain %s hop %s to %s, %.1f um longer through %s, which becomes flop %d of the chain" \
  $host_chain $flop_before $flop_after $detour $register [expr {$register_position + 1}]]

if {$stitch} {
  set scan_hop [[[cell $flop_after] findITerm SCD] getNet]
  set scan_enable [tap [[[cell $flop_after] findITerm SCE] getNet] $group_a [list $scan_enable_late_root]]
  # The scan enable tree is dont_touch, which bars a new pin on its nets, so the
  # flag is cleared for the connection and set again before the layout is written.
  set kept [$scan_enable isDoNotTouch]
  $scan_enable setDoNotTouch 0
  join_pin $group_a flop SCD $scan_hop
  join_pin $group_a flop SCE $scan_enable
  move_pin $flop_after SCD $enable
  puts "ECO 1: $register takes scan data from [plain_name $scan_hop] and scan enable from [plain_name $scan_enable]"
  if {[clock_root [cell $register]] ne $host_branch} {
    error "ECO 1: $register is not on the host clock branch"
  }
} else {
  puts "ECO 1: $register left off the chains"
}

# Route the touched nets again from their pins
set touched [lsort -unique [lmap net $touched {expr {$net eq "NULL" ? [continue] : $net}}]]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -output_drc $eco_dir/eco1.drc.rpt -verbose 1

# Check what the router left
check_placement -verbose -report_file_name $eco_dir/eco1.placement.rpt
detailed_route -check_only -output_drc $eco_dir/eco1.check.rpt
check_antennas -report_file $eco_dir/eco1.antenna.rpt

# Record the used spares and the rerouted nets
set file [open $eco_dir/used_spares.txt w]
foreach {group kinds} [list $group_a {flop mux2 a21oi inv} $group_b {nor2 nand2 mux2} $group_c {nand2 nor2}] {
  foreach kind $kinds {
    puts $file ${spare_prefix}${group}_$kind
  }
}
close $file
set file [open $eco_dir/rerouted_nets.txt w]
foreach net $touched {
  puts $file [plain_name $net]
}
close $file
puts "ECO 1: [llength $touched] nets routed again"

# Write the chains of this layout, with the new register after its neighbour
set file [open $eco_dir/scan_chains.txt w]
foreach words $chain_lines {
  puts $file [join $words]
  if {$stitch && [lindex $words 1] eq $host_chain && [lindex $words 2] eq "flop" && [lindex $words 3] eq $flop_before} {
    puts $file [join [list chain $host_chain flop $register {*}[lrange $words 4 end]]]
  }
}
close $file

# Keep the scan enable tree as drawn
if {$stitch} {
  $scan_enable setDoNotTouch $kept
}
write_db $eco_dir/11_eco.odb
write_def $eco_dir/final.def
