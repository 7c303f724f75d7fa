# Octans ECO 1 sign-off limits, from the specification: the same limits as the octans level
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 31,000-cell estimate, as a ceiling
cells = 62000

[limits]
# static drop scales with current: 2% at 1.25 times full-load power is 1.6% at full load
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks, functional modes
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["load_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_clk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# clocks, test modes: shift, and the capture pulse between two shifts
[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["load_clk", "spi_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# load port
[[timing.port]]
name = ["load_data*", "load_valid", "load_last"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = ["load_ready", "done", "irq"]
modes = ["func", "bist"]
output_ns = [0.0, 9.0]
against = "pin"

# SPI
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
against = "pin"

# tester budget in the test modes
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# board drive and load on every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

# throughput
[[goal]]
figure = "bench_candidates_per_cycle"
min = 1.0

# outline, fixed at RTL freeze: 746,800 um2 of placed cells and 1,220,442 um2 of
# SRAMs at 52% of the core less the 250 um keep-out give a core of 1,961 um and,
# with the 719 um that the pad ring adds, a square die of 2,680 um; the bounds
# allow 2,670 to 2,690 um, which is 52.5% to 51.5% on those areas
[[goal]]
figure = "die_area_um2"
min = 7128900
max = 7236100

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.999
max = 1.001
