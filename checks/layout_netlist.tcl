# Netlist of a layout

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$memory.lef
}

puts "Layout netlist: reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)

# Leave out cells with no logic, which have no simulation model
set physical {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_antennanp}
set removed {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      lappend removed $master
    }
  }
}
puts "Layout netlist: leaving out [join $removed {, }]"
write_verilog -remove_cells $removed $::env(LAYOUT_NETLIST)
puts "Layout netlist: wrote $::env(LAYOUT_NETLIST)"
