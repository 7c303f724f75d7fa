# Layout picture from a DEF

source [file dirname [info script]]/settings.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach memory $memory_cells {
  read_lef $sram_dir/lef/$memory.lef
}
read_def $::env(DEF)

# Show cells, macros, blockages and the grid, and signal wires only when asked
set wires [expr {[info exists ::env(SHOW_NETS)] && $::env(SHOW_NETS)}]
set options {}
foreach {control value} [list \
  Nets/Signal $wires Nets/Clock $wires Nets/Power true Nets/Ground true \
  Misc/Instances/Names false Misc/Regions true \
] {
  lappend options -display_option [list $control $value]
}
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}] {*}$options $::env(IMAGE)
