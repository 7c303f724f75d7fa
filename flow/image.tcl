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

# Show cells, macros, blockages and the grid, signal wires only when asked, and the grid unless told not to
set wires [expr {[info exists ::env(SHOW_NETS)] && $::env(SHOW_NETS)}]
set grid [expr {![info exists ::env(SHOW_GRID)] || $::env(SHOW_GRID)}]
set options {}
foreach {control value} [list \
  Nets/Signal $wires Nets/Clock $wires Nets/Power $grid Nets/Ground $grid \
  Misc/Instances/Names false Misc/Regions true \
] {
  lappend options -display_option [list $control $value]
}
if {[info exists ::env(SHOW_DENSITY)] && $::env(SHOW_DENSITY)} {
  lappend options -display_option [list {Heat Maps/Placement Density} true]
}
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}] {*}$options $::env(IMAGE)
