# Octans scan shift mode

# Select the test clocks and open the clock gates
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Tester clock
# The test clock muxes pass core_clk to the load and SPI domains, so load_clk
# and spi_sclk clock nothing in this mode and get no clock of their own.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source [file join [file dirname [info script]] octans_common.sdc]

# Tester budget on every other port
set tester_inputs [get_ports {rst_n spi_cs_n spi_mosi load_data* load_valid load_last scan_in*}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
