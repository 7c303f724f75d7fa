# SDF of the routed layout

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner $::env(SDF_CORNER)

# Pick the Liberty of the corner
set corners {
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  puts "SDF: FAIL unknown corner $corner"
  exit 1
}
lassign [dict get $corners $corner] stdcell_lib io_lib sram_suffix

# Read the kit
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach memory $memories {
  read_lef $sram_dir/lef/$memory.lef
}
read_liberty $platform_dir/lib/$stdcell_lib.lib
read_liberty $platform_dir/lib/$io_lib.lib
foreach memory $memories {
  read_liberty $sram_dir/lib/${memory}_$sram_suffix.lib
}
puts "SDF: corner $corner, $stdcell_lib, $io_lib, SRAMs at $sram_suffix"

# Read the routed layout and its parasitics
puts "SDF: reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)
puts "SDF: reading $::env(SDF_SPEF)"
read_spef $::env(SDF_SPEF)

# Report the nets that the parasitics leave out
report_parasitic_annotation -report_unannotated

# Count the wire loads on cells that the layout netlist leaves out
# The simulator cannot place those INTERCONNECT entries, so the check expects exactly this many.
set physical {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_antennanp}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![llength [lsearch -all -inline [lmap pattern $physical {string match $pattern $master}] 1]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$iterm getIoType] ne "OUTPUT"} {
      incr left_out
    }
  }
}
set out [open $::env(SDF_FILE).left_out w]
puts $out $left_out
close $out
puts "SDF: $left_out wire loads on cells left out of the layout netlist"

# Write the SDF, the arcs of set and reset included
write_sdf -digits 4 -include_typ -no_timestamp -compute_unused_arcs $::env(SDF_FILE)

# Time the SRAM reads of the BIST ports
# The kit's SRAM Liberty has no arc from A_BIST_CLK or B_BIST_CLK to the data
# out, so without these lines a BIST read takes the model's own 1 ns at every
# corner. Each BIST clock gets the clock-to-output of its port's functional
# clock, which drives the same output pins into the same load.
set in [open $::env(SDF_FILE)]
set text [read $in]
close $in
set out [open $::env(SDF_FILE) w]
set bist_arcs 0
foreach line [split [string trimright $text \n] \n] {
  puts $out $line
  if {[regexp {^(\s*)\(IOPATH ([AB])_CLK ([AB])_DOUT(\[\d+\].*)$} $line -> indent clock_port data_port rest]
      && $clock_port eq $data_port} {
    puts $out "${indent}(IOPATH (posedge ${clock_port}_BIST_CLK) ${data_port}_DOUT$rest"
    incr bist_arcs
  }
}
close $out
if {$bist_arcs == 0} {
  puts "SDF: FAIL no SRAM data out arc to copy to the BIST clocks"
  exit 1
}
puts "SDF: $bist_arcs SRAM data out arcs copied to the BIST clocks"
puts "SDF: wrote $::env(SDF_FILE)"
