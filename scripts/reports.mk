# Layout reports and checks

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
PYTHON ?= python3
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# Sign-off output that the reports read
SIGNOFF_OUT ?= $(BUILD)/signoff-full
ROUTED_DEF ?= $(FLOW_DIR)/final.def
FINAL_GDS ?= $(FLOW_DIR)/octans.gds

# The specification's utilization limit, 52% of the core less the keep-out, within half a point
ROUTED_UTILIZATION_TOLERANCE := 0.005

.PHONY: test-mode-paths worst-paths worst-paths-bad check-utilization-routed check-utilization-routed-bad \
  check-keepout check-keepout-bad check-spares check-spares-bad check-spare-exclusions-bad spare-map reports-bad

# Worst paths of every mode and corner, by class
worst-paths:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/path_classes.py --signoff $(SIGNOFF_OUT) --output $(BUILD)/worst_paths.rst

# Worst shift and capture paths by domain pair, with sign-off's parasitics
TEST_MODE_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

test-mode-paths:
	@$(foreach mode,shift capture,$(foreach entry,$(TEST_MODE_CORNERS),\
	  echo "test mode paths: $(mode) at $(word 1,$(subst :, ,$(entry)))" && \
	  MODE=$(mode) CORNER=$(word 1,$(subst :, ,$(entry))) LAYOUT_DEF=$(ROUTED_DEF) \
	  SPEF=$(SIGNOFF_OUT)/parasitics/$(word 2,$(subst :, ,$(entry))).spef \
	  REPORT=$(FLOW_DIR)/test_mode_paths.$(mode).$(word 1,$(subst :, ,$(entry))).tsv \
	  $(PLACE_AND_ROUTE) flow/test_mode_paths.tcl > $(FLOW_DIR)/test_mode_paths.$(mode).$(word 1,$(subst :, ,$(entry))).log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/test_mode_paths.$(mode).$(word 1,$(subst :, ,$(entry))).log; exit 1; } &&)) true
	@grep -h "Test mode paths: " $(FLOW_DIR)/test_mode_paths.*.log

# Utilization of the routed layout
check-utilization-routed:
	$(PYTHON) scripts/check_floorplan.py --routed --tolerance $(ROUTED_UTILIZATION_TOLERANCE) \
	  --settings flow/settings.tcl --def $(ROUTED_DEF) \
	  $(if $(wildcard $(SIGNOFF_OUT)/report.json),--signoff-report $(SIGNOFF_OUT)/report.json)

# Keep-out of the final GDS, fill included
check-keepout:
	$(GDS_PYTHON) scripts/check_keepout.py --gds $(FINAL_GDS) --def $(ROUTED_DEF) --settings flow/settings.tcl

# Spare cells of the routed layout, with the spares that an ECO has connected in SPARE_USED
# The distance is the specification's (Octans design specification, Spare cells).
SPARE_MAX_DISTANCE := 110
SPARE_USED ?=

check-spares:
	@mkdir -p $(BUILD)
	$(PYTHON) checks/spare_cells.py --def $(ROUTED_DEF) \
	  $(if $(SPARE_USED),--used $(SPARE_USED) --distance-not-judged,--max-distance $(SPARE_MAX_DISTANCE)) \
	  --report $(BUILD)/spare_cells.rpt

# Map of the spare groups, with the cells and nets that an ECO used when SPARE_USED names its list
spare-map:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/spare_map.py --def $(ROUTED_DEF) --lef $(CONGESTION_LEF) \
	  $(if $(SPARE_USED),--used $(SPARE_USED) --nets $(dir $(SPARE_USED))rerouted_nets.txt) --output $(BUILD)/spare_map.png

# Show that each one fails on its bad input
reports-bad: worst-paths-bad check-utilization-routed-bad check-keepout-bad check-spares-bad \
  check-spare-exclusions-bad

worst-paths-bad:
	$(PYTHON) scripts/expect_failure.py --says "cut short" \
	  -- $(PYTHON) scripts/path_classes.py --signoff tests/cases/worst_paths_cut \
	  --modes func --corners slow_1p08V_125C --output /dev/null

check-utilization-routed-bad:
	$(PYTHON) scripts/expect_failure.py --says "utilization 51.00 % is outside" \
	  -- $(PYTHON) scripts/check_floorplan.py --routed --tolerance $(ROUTED_UTILIZATION_TOLERANCE) \
	  --settings flow/settings.tcl --def tests/cases/utilization_routed_bad.def

check-keepout-bad:
	$(PYTHON) scripts/expect_failure.py --says "layer 8/0 has 1 shapes" --says "layer 10/22 has 1 shapes" \
	  -- $(GDS_PYTHON) scripts/check_keepout.py --gds tests/cases/keepout_bad.gds \
	  --def tests/cases/keepout_bad.def --settings flow/settings.tcl

check-spares-bad:
	$(PYTHON) scripts/expect_failure.py --says "group 002 lacks mux2" --says "spare_002_inv is PLACED, not FIXED" \
	  --says "spare_002_nor2_1/B is open, not tied" --says "spare_002_nand2_1/B is on net eco_select" \
	  --says "tie net spare_002_low_0 of spare_002_tielo_0 has 9 loads, over 8" \
	  --says "u_core.u_loader.slew_buffer is 150.0 um from the nearest free flop spare" --says "spare cells: 16 faults" \
	  -- $(PYTHON) checks/spare_cells.py --def tests/cases/spares_bad.def --max-distance $(SPARE_MAX_DISTANCE)
	$(PYTHON) scripts/expect_failure.py --says "left out of the tie and distance checks: spare_002_nand2_1" \
	  --says "spare cells: 14 faults" \
	  -- $(PYTHON) checks/spare_cells.py --def tests/cases/spares_bad.def --max-distance $(SPARE_MAX_DISTANCE) \
	  --used tests/cases/spares_bad_used.txt
	$(PYTHON) scripts/expect_failure.py --says "no spare cells" \
	  -- $(PYTHON) checks/spare_cells.py --def tests/cases/floorplan_bad.def --max-distance $(SPARE_MAX_DISTANCE)

# Only the real flop beside a spare one may be reported
check-spare-exclusions-bad:
	$(PYTHON) scripts/expect_failure.py \
	  --says 'scan: 5 scan flops placed, 4 stitched, 1 left out (u_core.u_control.lost$$_DFF_PP0_)' \
	  --says 'scan_en reaches 4 of 5 scan flops' \
	  -- $(PYTHON) scripts/check_floorplan.py --settings tests/cases/floorplan_bad_settings.tcl \
	  --def tests/cases/spare_exclusions.def --chains tests/cases/spare_exclusions_chains.txt
	$(PYTHON) scripts/expect_failure.py \
	  --says 'unclocked register/latch pins: u_core.u_control.halt$$_DFF_PP0_/CLK' \
	  --says 'unconstrained endpoints: u_core.u_control.halt$$_DFF_PP0_/SCE' --says 'check constraints: 4 faults' \
	  -- $(PYTHON) scripts/check_constraints.py --setup tests/cases/spare_exclusions_setup.rpt \
	  tests/cases/spare_exclusions.log
	$(PYTHON) scripts/expect_failure.py --says "unclocked register/latch pins.' lists 1" \
	  -- $(PYTHON) scripts/check_constraints.py --setup tests/cases/spare_exclusions_short.rpt \
	  tests/cases/spare_exclusions.log
