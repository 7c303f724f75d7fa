# Static IR drop of one workload

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set stem $::env(IR_STEM)
set scale $::env(IR_SCALE)

# Read the kit at the typical corner and the layout
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach memory $memories {
  read_lef $sram_dir/lef/$memory.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach memory $memories {
  read_liberty $sram_dir/lib/${memory}_typ_1p20V_25C.lib
}
puts "IR: reading $::env(IR_DEF)"
read_def $::env(IR_DEF)

# Give every instance the power of the workload's own analysis
# Every instance is set, zeros too, so that none falls back to a default activity.
set block [ord::get_db_block]
set table [open $::env(IR_INSTANCES)]
gets $table
set count 0
set total 0.0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage
  set watts [expr {$scale * ($internal + $switching + $leakage)}]
  if {[$block findInst $name] eq "NULL"} {
    puts "IR FAIL instance $name of the power table is not in the layout"
    exit 1
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $table
puts "IR: $count instance powers, [format %.3f [expr {$total * 1000.0}]] mW at scale $scale"
puts "IR_TOTAL_MW [format %.4f [expr {$total * 1000.0}]]"

# Solve each rail from the supply pads' feed points
foreach net {VDD VSS} {
  puts "IR: solving $net from $::env(IR_SOURCES).$net.vsrc"
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES).$net.vsrc -voltage_file $stem.$net.voltage.csv
  puts "IR_DONE $net"
}
