# Octans functional port budgets

# Load port, one byte on each load_clk edge
set load_inputs [get_ports {load_data* load_valid load_last}]
set_input_delay -clock load_clk -max 4.5 $load_inputs
set_input_delay -clock load_clk -min 1.0 $load_inputs
set_input_delay -clock load_clk -clock_fall -max 4.5 -add_delay $load_inputs
set_input_delay -clock load_clk -clock_fall -min 1.0 -add_delay $load_inputs

# Status pins, 9 ns output delay on the rising load_clk edge
set status_outputs [get_ports {load_ready done irq}]
set_output_delay -clock load_clk -max 9.0 $status_outputs
set_output_delay -clock load_clk -min 0.0 $status_outputs

# SPI inputs, launched on the falling spi_sclk edge
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -clock_fall -max 16.0 $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 $spi_inputs

# SPI output, valid 8 ns before the rising spi_sclk edge
set_output_delay -clock spi_clk -max 8.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Chip reset
# rst_n is asserted asynchronously and released through each domain's reset
# synchronizer, so it has no budget. Bound it to one core period instead, which
# keeps every domain's release within the three cycles that the interface allows.
# Synthesis reads the reset as an input timed to core_clk instead, because it
# leaves enable muxes in place of clock gates behind a reset under an exception.
if {[info exists synthesis_reset_timing] && $synthesis_reset_timing} {
  set_input_delay 0 -clock core_clk [get_ports rst_n]
} else {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# Scan outputs
# In these modes scan_out is held at 0 by the gate that the scan step puts
# before each pad, so it needs no budget.
