# Power of one workload at the typical corner

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set report $::env(POWER_REPORT)

# Read the kit at the typical corner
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

# Read the layout, or link the netlist where no layout is given
if {$::env(LAYOUT_DEF) ne ""} {
  puts "Power: reading $::env(LAYOUT_DEF)"
  read_def $::env(LAYOUT_DEF)
} else {
  puts "Power: reading $::env(POWER_NETLIST), with no layout"
  read_verilog $::env(POWER_NETLIST)
  link_design octans
}
read_sdc $::env(SDC)

# Wires from the flow's extraction, from our own, or estimated from the placement
set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "extract" && $::env(POWER_SPEF) ne ""} {
  puts "Power: reading $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} elseif {$parasitics eq "extract"} {
  puts "Power: extracting the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

  # Hand the wires to the timer through a SPEF file, because the extraction
  # alone leaves them in the database and power would see pin loads only
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  puts "Power: wrote and read $spef"
} elseif {$parasitics eq "estimate"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
puts "Power: parasitics $parasitics"

# Annotate the cell pins from the simulation window
puts "Power: reading $::env(POWER_VCD)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Write the totals, the memories by instance and what the activity covered
set memory_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set out [open $report w]
puts $out "parasitics [dict get {extract extracted estimate estimated none none} $parasitics]"
close $out
report_power -digits 6 >> $report
report_power -instances $memory_cells -digits 6 >> $report
report_activity_annotation >> $report
puts "Power: wrote $report"

# Write each instance's power with its clock network and data clocks
set table_path [file rootname $report].instances.tsv
set table [open $table_path w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_network\tdata_clocks"
foreach inst [get_cells *] {
  set network {}
  set domains {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    foreach clock [get_property $pin clocks] { lappend network [get_name $clock] }
    foreach clock [get_property $pin clock_domains] { lappend domains [get_name $clock] }
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  set watts [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
  puts $table [join [list $name [get_property $inst ref_name] {*}$watts \
    [join [lsort -unique $network] ,] [join [lsort -unique $domains] ,]] \t]
}
close $table
puts "Power: wrote $table_path"
