# Octans functional clocks

# Core clock
set core_period 8.695
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]

# Load clock
create_clock -name load_clk -period 20.0 [get_ports load_clk]
set_clock_uncertainty -setup 0.6 [get_clocks load_clk]

# SPI clock
create_clock -name spi_clk -period 40.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.2 [get_clocks spi_clk]

# Hold margin
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test clock muxes
# Case analysis already selects load_clk and spi_sclk at the test clock muxes,
# but the timer's clock network ignores it and would put core_clk on every load
# and SPI register as a second clock. Cut the test input of each mux as well.
set_disable_timing -from A1 -to X [get_cells {*u_load_clock_mux.u_cell *u_spi_clock_mux.u_cell}]
