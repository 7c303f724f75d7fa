# Octans constraints for synthesis

# Read the functional mode with the chip reset timed as an input
set synthesis_reset_timing 1
source [file join [file dirname [info script]] octans_func.sdc]

# Time the test inputs that select resets and clocks
# Synthesis gives no clock gate to registers whose set or clear it cannot time,
# and the reset bypass muxes read test_mode. Case analysis holds both at 0.
set_input_delay 0 -clock core_clk [get_ports {test_mode scan_en}]
