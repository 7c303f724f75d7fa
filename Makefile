# Octans build

BUILD := build
.DEFAULT_GOAL := all
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
THREADS ?= 4
PYTHON ?= python3
LAYOUT_VIEWER ?= openroad

RTL := $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/octans_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc) $(SDC))
NETLIST := $(SYNTH_DIR)/octans.v
STAMP := $(PYTHON) scripts/stamp.py --times $(FLOW_DIR)/times.txt

export FLOW_DIR SDC NETLIST THREADS

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk

.PHONY: all ci synth counts floorplan macros scan_swap grid global_place scan_stitch detail_place \
  picture timing check-constraints check-floorplan check-floorplan-fails ci-flow clean-flow

all: picture check-floorplan

$(SYNTH_DIR) $(FLOW_DIR):
	mkdir -p $@

# Synthesis
synth: | $(SYNTH_DIR) $(FLOW_DIR)
	@$(STAMP) --name synth --key $(SYNTH_DIR)/synth.key \
	  --inputs tools/synth.tcl $(RTL) $(SDC_FILES) --outputs $(NETLIST) --log $(SYNTH_DIR)/synth.log \
	  -- $(SYNTHESIZE) $(SYNTH_DIR) $(SDC) $(RTL)

counts: synth
	$(PYTHON) scripts/cell_counts.py $(NETLIST) --output $(SYNTH_DIR)/cell_counts.txt

# Layout stages, each from the checkpoint of the one before
# stage: name, step before, checkpoint, key of the step before
define stage
$(1): $(2)
	@$$(STAMP) --name $(1) --key $(FLOW_DIR)/$(3).key \
	  --inputs flow/common.tcl flow/settings.tcl flow/$(1).tcl $$(SDC_FILES) $(4) \
	  --outputs $(FLOW_DIR)/$(3).odb $(FLOW_DIR)/$(3).def --log $(FLOW_DIR)/$(3).log \
	  -- $$(PLACE_AND_ROUTE) flow/$(1).tcl
endef

$(eval $(call stage,floorplan,synth,1_floorplan,$(SYNTH_DIR)/synth.key))
$(eval $(call stage,macros,floorplan,2_macros,$(FLOW_DIR)/1_floorplan.key))
$(eval $(call stage,scan_swap,macros,3_scan_swap,$(FLOW_DIR)/2_macros.key))
$(eval $(call stage,grid,scan_swap,4_grid,$(FLOW_DIR)/3_scan_swap.key))
$(eval $(call stage,global_place,grid,5_global_place,$(FLOW_DIR)/4_grid.key))
$(eval $(call stage,scan_stitch,global_place,6_scan_stitch,$(FLOW_DIR)/5_global_place.key))
$(eval $(call stage,detail_place,scan_stitch,7_detail_place,$(FLOW_DIR)/6_scan_stitch.key))

# Picture of the placed layout
picture: detail_place
	@$(STAMP) --name picture --key $(FLOW_DIR)/picture.key \
	  --inputs flow/image.tcl $(FLOW_DIR)/7_detail_place.key --outputs $(FLOW_DIR)/octans.png \
	  --log $(FLOW_DIR)/picture.log \
	  -- env QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/7_detail_place.def IMAGE=$(FLOW_DIR)/octans.png \
	  $(LAYOUT_VIEWER) -no_init -threads $(THREADS) -exit flow/image.tcl

# Placed timing in the functional and BIST modes
TIMING_MODES := func bist

timing: detail_place
	@$(foreach mode,$(TIMING_MODES),\
	  MODE=$(mode) MODE_SDC=constraints/octans_$(mode).sdc $(STAMP) --name timing_$(mode) \
	  --key $(FLOW_DIR)/timing_$(mode).key --inputs flow/common.tcl flow/settings.tcl flow/report_timing.tcl \
	  $(SDC_FILES) $(FLOW_DIR)/7_detail_place.key --outputs $(FLOW_DIR)/7_detail_place.$(mode).timing.rpt \
	  --log $(FLOW_DIR)/timing_$(mode).log -- $(PLACE_AND_ROUTE) flow/report_timing.tcl &&) true
	$(PYTHON) scripts/worst_paths.py \
	  $(foreach mode,$(TIMING_MODES),$(mode)=$(FLOW_DIR)/7_detail_place.$(mode).timing.rpt)

# Reports and checks of the placed layout

check-constraints: detail_place
	$(PYTHON) scripts/check_constraints.py --setup $(FLOW_DIR)/7_detail_place.check_setup.rpt \
	  --no-match '$(SYNTHESIS_NO_MATCH)' $(SYNTH_DIR)/synth.log $(FLOW_DIR)/[1-7]_*.log

check-floorplan: detail_place
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --def $(FLOW_DIR)/7_detail_place.def --chains $(FLOW_DIR)/scan_chains.txt

# Show that the checkers catch a bad floorplan and bad constraints
check-floorplan-fails:
	$(PYTHON) scripts/expect_failure.py --says "keep-out" --says "orientation" --says "unbalanced" \
	  -- $(PYTHON) scripts/check_floorplan.py --settings tests/cases/floorplan_bad_settings.tcl \
	  --def tests/cases/floorplan_bad.def --chains tests/cases/floorplan_bad_chains.txt
	$(PYTHON) scripts/expect_failure.py --says "matches nothing" --says "unconstrained" \
	  -- $(PYTHON) scripts/check_constraints.py --setup tests/cases/constraints_bad_setup.rpt \
	  tests/cases/constraints_bad.log

# Flow through placement for CI, which runs every check and then fails on any of them
CI_CHECKS := check-floorplan check-floorplan-fails timing equivalence-layout check-constraints

ci-flow: counts detail_place
	@status=0; for check in $(CI_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "ci-flow: a check failed"; fi; exit $$status

ci: ci-flow

clean-flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)
