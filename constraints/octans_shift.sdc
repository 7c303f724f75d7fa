# Octans scan shift mode

source [file join [file dirname [info script]] octans_test.sdc]

# Scan enable
# scan_en is left free here, so that its tree is timed. The tester changes it
# 0 ns to 10 ns after a falling edge of core_clk (Octans interface
# specification, Scan test): setup is checked at the next rising edge, which
# shifts or captures, and hold at the registers on the inverted clock, which
# take the falling edge that launches it.
set_input_delay -clock core_clk -clock_fall -max 10.0 [get_ports scan_en]
set_input_delay -clock core_clk -clock_fall -min 0.0 [get_ports scan_en]
