# Octans clock-domain crossings

# Every crossing is bounded to one core period, the shortest period on either
# side, with clock latency left out. Hold is cut on each, since the receiving
# logic never samples the data in the cycle that it changes.

# Synchronizer first stages
# Each octans_sync instance, and the load reset synchronizer with the soft
# reset, takes a foreign signal into its stage register and gives the next
# stage a whole cycle to settle.
set_max_delay $core_period -ignore_clock_latency -to [get_pins {*_sync.stage*/D}]
set_false_path -hold -to [get_pins {*_sync.stage*/D}]

# Load FIFO words
# The core reads an entry only after the synchronized write pointer shows it,
# and the load side rewrites it only after the read pointer has passed it.
set fifo_words [get_cells {*u_load_fifo.storage*}]
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# SPI access registers
# Address, data and write flag change at the spi_clk edge that flips the request
# toggle, and the core samples them only after the toggle has passed its
# synchronizer.
set spi_access [get_cells {*u_spi_slave.access_write* *u_spi_slave.access_address* *u_spi_slave.access_data*}]
set_max_delay $core_period -ignore_clock_latency -from $spi_access -to [get_clocks core_clk]
set_false_path -hold -from $spi_access -to [get_clocks core_clk]

# Read data returned to SPI
# The core loads read_hold within about 21 core cycles of the read request,
# and the SPI side first samples it eight and a half SPI periods after the
# request.
set spi_read_data [get_cells {*u_spi_slave.read_hold*}]
set_max_delay $core_period -ignore_clock_latency -from $spi_read_data -to [get_clocks spi_clk]
set_false_path -hold -from $spi_read_data -to [get_clocks spi_clk]

# Scan lock-up latches
# A chain changes clock domain only through a lock-up latch, and its scan path
# is idle in these modes, so bound it like a crossing. The latches appear once
# the chains are stitched.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
  set lockup_outputs [get_pins -of_objects $scan_lockups -filter "direction == output"]
  set_max_delay $core_period -ignore_clock_latency -through $lockup_outputs
  set_false_path -hold -through $lockup_outputs
}
