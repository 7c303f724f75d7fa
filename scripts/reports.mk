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
  check-keepout check-keepout-bad reports-bad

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

# Show that each one fails on its bad input
reports-bad: worst-paths-bad check-utilization-routed-bad check-keepout-bad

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
