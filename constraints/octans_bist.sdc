# Octans memory BIST mode

# Hold the test pins off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the scan inputs
# scan_in reaches only the scan data pins of the chain heads, which scan_en = 0
# deselects, so its value does not matter here. Holding it leaves those pins
# with no unclocked path.
set_case_analysis 0 [get_ports scan_in*]

# Turn the SRAM BIST selects on
set sram_bist_enables [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *_BIST_EN"]
set_case_analysis 1 $sram_bist_enables

# Read the clocks, board, ports and crossings
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir octans_clocks.sdc]
source [file join $constraints_dir octans_common.sdc]
source [file join $constraints_dir octans_io.sdc]
source [file join $constraints_dir octans_crossings.sdc]
