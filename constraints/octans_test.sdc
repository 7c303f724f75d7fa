# Octans scan test clock, held inputs and tester budgets

# Test clock select
# test_mode at 1 selects core_clk at both test clock muxes and passes rst_n
# through every reset synchronizer (Octans interface specification, Scan
# test). Every clock gate takes its test enable from scan_en.
set_case_analysis 1 [get_ports test_mode]

# Held inputs
# The tester holds rst_n at 1 through a scan test, so no reset pin is asserted
# or released (Octans interface specification, Scan test).
set_case_analysis 1 [get_ports rst_n]
# The tester holds spi_sclk at 0, and the test clock mux does not select it
# (Octans interface specification, Scan test).
set_case_analysis 0 [get_ports spi_sclk]
# The tester holds load_clk at 0, and the test clock mux does not select it
# (Octans interface specification, Scan test).
set_case_analysis 0 [get_ports load_clk]
# The tester holds spi_cs_n at 1, so no SPI frame starts, and in test mode it
# does not reset the SPI frame logic (Octans interface specification, Scan test).
set_case_analysis 1 [get_ports spi_cs_n]
# The tester holds spi_mosi at 0 (Octans interface specification, Scan test),
# so a capture loads the same value on every pattern.
set_case_analysis 0 [get_ports spi_mosi]
# The tester holds the load inputs at 0 (Octans interface specification, Scan
# test), as for spi_mosi.
set_case_analysis 0 [get_ports {load_data* load_valid load_last}]

# Tester clock
# The test clock muxes pass core_clk to the load and SPI domains, so load_clk
# and spi_sclk clock nothing in these modes and get no clock of their own.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source [file join [file dirname [info script]] octans_common.sdc]

# Tester budgets, scan_in changed up to 10 ns after the rising edge
set_input_delay -clock core_clk -max 10.0 [get_ports scan_in*]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_in*]
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
