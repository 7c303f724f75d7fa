# Octans sign-off settings that the base and every ECO level share

# Cell views, with the pad ring's beside the kit's cells
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# Corners, with the pad ring's Liberty beside the cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/octans_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/octans_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/octans_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/octans_capture.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/membership_sram_model.v"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/bank_sram_model.v"

# Board side of the output pads
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_done/pad", "u_pad_irq/pad", "u_pad_load_ready/pad", "g_scan*.u_pad_out/pad"]
reason = "the 5 pF board load is above the pads' Liberty limit but within their delay tables"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches hold the scan data for half a cycle where a chain changes clock domain"

# Chip reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "bist"]
reason = "spi_sclk runs only inside a frame, which starts at least 200 ns after rst_n rises, so the SPI registers are released with no clock edge near"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizer of each clocked domain"

# Synchronizers into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.access_toggle", "u_core.u_load_fifo.write_gray", "u_core.u_load_fifo.write_binary[4]", "u_core.u_load_capture.stopped"]
reason = "SPI request toggle, Gray write pointer of the load FIFO, whose top bit synthesis shares with the binary count's, and the load port's acknowledge that it has stopped for a soft reset"

# Synchronizers into the load domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_load_fifo.read_gray", "u_core.u_load_fifo.read_binary[4]", "u_core.u_load_fifo.accepting", "u_core.u_control.done", "u_core.u_control.irq", "u_core.u_reset_control.load_stop", "u_core.u_reset_control.load_hold"]
reason = "Gray read pointer of the load FIFO with its top bit merged as for the write pointer, the core's consent to load, the done and interrupt levels for the status pins, and the soft reset's stop request to the load port and hold into the load reset synchronizer"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_load_fifo.storage"]
reason = "FIFO words are read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.access_write", "u_core.u_spi_slave.access_address", "u_core.u_spi_slave.access_data"]
reason = "the SPI access registers are sampled only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.read_hold"]
reason = "the read data is loaded within about 21 core cycles of the read request and first shifted out eight and a half SPI periods after it, with no synchronizer"

[power]
workload = "test=workload"
# Average over the sustained run, from the START frame to the end of the schedule
from_ns = "run_start_ns"
to_ns = "run_end_ns"
# Feed points where the grid meets the six VDD and six VSS pads, as written by flow/power_sources.tcl (make power-sources)
sources.VDD = [["TopMetal2", 2380.000, 1033.995], ["TopMetal2", 539.000, 2379.250], ["TopMetal2", 1559.000, 2379.250], ["TopMetal2", 738.000, 300.750], ["TopMetal2", 1295.000, 300.750], ["TopMetal2", 300.000, 2086.495]]
sources.VSS = [["TopMetal2", 2370.000, 876.655], ["TopMetal1", 1263.000, 2370.000], ["TopMetal1", 2133.000, 2370.000], ["TopMetal1", 1000.000, 310.000], ["TopMetal1", 1573.000, 310.000], ["TopMetal2", 310.000, 720.655]]
