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
SYNTH_SDC := constraints/octans_synthesis.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc) $(SDC))
NETLIST := $(SYNTH_DIR)/octans.v
STAMP := $(PYTHON) scripts/stamp.py --times $(FLOW_DIR)/times.txt
# The thread count of the built layout, which every layout stage holds a build to
LAYOUT_THREADS_RECORD = $(FLOW_DIR)/layout_threads.txt
LAYOUT_THREADS = $(PYTHON) scripts/layout_threads.py --record $(LAYOUT_THREADS_RECORD) --threads $(THREADS)

export FLOW_DIR SDC NETLIST THREADS

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include checks/checks.mk
-include checks/power_reports.mk
-include checks/root_gates.mk
include scripts/reports.mk
include eco/base.mk

.PHONY: all ci synth counts floorplan macros scan_swap grid global_place scan_stitch detail_place cts global_route detail_route eco \
  picture timing check-constraints check-floorplan check-floorplan-fails ci-flow clean-flow layout-threads-bad

all: detail_place
	@$(MAKE) --no-print-directory picture check-floorplan

$(SYNTH_DIR) $(FLOW_DIR):
	mkdir -p $@

# Synthesis, once the installed tools are shown to be the base's
synth: | tool-versions $(SYNTH_DIR) $(FLOW_DIR)
	@$(STAMP) --name synth --key $(SYNTH_DIR)/synth.key \
	  --inputs tools/synth.tcl $(RTL) $(SDC_FILES) --outputs $(NETLIST) --log $(SYNTH_DIR)/synth.log \
	  -- $(SYNTHESIZE) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL)

counts: synth
	$(PYTHON) scripts/cell_counts.py $(NETLIST) --output $(SYNTH_DIR)/cell_counts.txt

# Layout stages, each from the checkpoint of the one before
# The thread count is part of each stage's key, so a stage stops before its
# step when the layout was built with another count (scripts/layout_threads.py)
# rather than build every stage again.
# stage: name, step before, checkpoint, key of the step before
STAGE_SCRIPTS_detail_place := flow/scan_enable_tree.tcl flow/spare_cells.tcl flow/spare_sites.py

define stage
$(1): $(2)
	@$$(LAYOUT_THREADS) --target $(1)
	@$$(STAMP) --name $(1) --key $(FLOW_DIR)/$(3).key \
	  --inputs flow/common.tcl flow/settings.tcl flow/$(1).tcl $$(STAGE_SCRIPTS_$(1)) $$(SDC_FILES) $(4) \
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
$(eval $(call stage,cts,detail_place,8_cts,$(FLOW_DIR)/7_detail_place.key))
$(eval $(call stage,global_route,cts,9_global_route,$(FLOW_DIR)/8_cts.key))
$(eval $(call stage,detail_route,global_route,10_detail_route,$(FLOW_DIR)/9_global_route.key))
$(eval $(call stage,eco,detail_route,11_eco,$(FLOW_DIR)/10_detail_route.key))

# Reports and pictures read the layout that the stages built and build none of
# it, so that they run with any THREADS and never redo a stage.
# need_layout: files that the target reads, target that builds them
define need_layout
	@$(foreach file,$(1),test -f $(file) \
	  || { echo "$@: FAIL $(file) is missing; build the layout first with make $(2)"; exit 1; } &&) true
endef

# Show that a layout stage stops on another thread count than the built layout's,
# and on a record that holds none
LAYOUT_THREADS_BAD_DIR := $(BUILD)/layout_threads_bad
# make of the bad case, named apart so that make -n prints it and runs nothing;
# -o synth keeps it from synthesizing in a fresh build folder
LAYOUT_THREADS_BAD_MAKE = $(MAKE) --no-print-directory -o synth

layout-threads-bad:
	@rm -rf $(LAYOUT_THREADS_BAD_DIR) && mkdir -p $(LAYOUT_THREADS_BAD_DIR)
	@echo 4 > $(LAYOUT_THREADS_BAD_DIR)/layout_threads.txt
	$(PYTHON) scripts/expect_failure.py --says "built with 4 threads" --says "Give THREADS=4" \
	  -- sh -c '$(LAYOUT_THREADS_BAD_MAKE) floorplan THREADS=2 FLOW_DIR=$(LAYOUT_THREADS_BAD_DIR) || exit 1'
	@echo four > $(LAYOUT_THREADS_BAD_DIR)/layout_threads.txt
	$(PYTHON) scripts/expect_failure.py --says "holds no thread count" \
	  -- $(PYTHON) scripts/layout_threads.py --record $(LAYOUT_THREADS_BAD_DIR)/layout_threads.txt --threads 4

# Views of the kit for the GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORY_CELLS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LAYOUT_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(MEMORY_CELLS:%=$(SRAM_DIR)/lef/%.lef)
LAYOUT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(MEMORY_CELLS:%=$(SRAM_DIR)/gds/%.gds)
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
FINAL_DEF := $(FLOW_DIR)/final.def
GDS := $(FLOW_DIR)/octans.gds

include flow/views.mk

.PHONY: gds routed-picture layout-picture congestion-map clock-report clock-report-bad scan-enable-report power-sources signoff-slack signoff handoff release

# Stream the routed layout with the cells' layouts, then seal and fill it
gds: eco
	@$(STAMP) --name gds_merge --key $(FLOW_DIR)/gds_merge.key \
	  --inputs flow/gds.py $(FLOW_DIR)/11_eco.key --outputs $(FLOW_DIR)/octans_unfilled.gds \
	  --log $(FLOW_DIR)/gds_merge.log \
	  -- $(LAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --lef $(LAYOUT_LEF) --gds $(LAYOUT_GDS) \
	  --map $(PLATFORM_DIR)/sg13g2.map --top octans --output $(FLOW_DIR)/octans_unfilled.gds
	@$(STAMP) --name seal_ring --key $(FLOW_DIR)/seal_ring.key \
	  --inputs flow/seal_ring.sh $(FLOW_DIR)/gds_merge.key --outputs $(FLOW_DIR)/octans_sealed.gds \
	  --log $(FLOW_DIR)/seal_ring.log \
	  -- sh flow/seal_ring.sh $(FINAL_DEF) $(FLOW_DIR)/octans_unfilled.gds $(FLOW_DIR)/octans_sealed.gds
	@$(STAMP) --name fill --key $(FLOW_DIR)/fill.key \
	  --inputs flow/fill.py $(FLOW_DIR)/seal_ring.key --outputs $(GDS) --log $(FLOW_DIR)/fill.log \
	  -- $(LAYOUT_PYTHON) flow/fill.py --input $(FLOW_DIR)/octans_sealed.gds --def $(FINAL_DEF) --output $(GDS)

# Picture of the routed layout
routed-picture:
	$(call need_layout,$(FLOW_DIR)/11_eco.key $(FINAL_DEF),eco)
	@$(STAMP) --name routed_picture --key $(FLOW_DIR)/routed_picture.key \
	  --inputs flow/image.tcl $(FLOW_DIR)/11_eco.key --outputs $(FLOW_DIR)/octans_routed.png \
	  --log $(FLOW_DIR)/routed_picture.log \
	  -- env QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) IMAGE=$(FLOW_DIR)/octans_routed.png SHOW_NETS=1 IMAGE_WIDTH=600 \
	  $(LAYOUT_VIEWER) -no_init -threads $(THREADS) -exit flow/image.tcl

# Picture of the routed layout's floorplan, without the grid and the wires, with cell density
layout-picture:
	$(call need_layout,$(FLOW_DIR)/11_eco.key $(FINAL_DEF),eco)
	@$(STAMP) --name layout_picture --key $(FLOW_DIR)/layout_picture.key \
	  --inputs flow/image.tcl $(FLOW_DIR)/11_eco.key --outputs $(FLOW_DIR)/octans_layout.png \
	  --log $(FLOW_DIR)/layout_picture.log \
	  -- env QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) IMAGE=$(FLOW_DIR)/octans_layout.png SHOW_GRID=0 SHOW_DENSITY=1 \
	  IMAGE_WIDTH=600 $(LAYOUT_VIEWER) -no_init -threads $(THREADS) -exit flow/image.tcl

# Congestion map of global routing, with the overflowing edges in red
CONGESTION_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MEMORY_CELLS:%=$(SRAM_DIR)/lef/%.lef)

congestion-map:
	$(call need_layout,$(FLOW_DIR)/9_global_route.def $(FLOW_DIR)/9_global_route.incremental.rpt,global_route)
	$(PYTHON) scripts/congestion_map.py --def $(FLOW_DIR)/9_global_route.def --lef $(CONGESTION_LEF) \
	  --congestion $(FLOW_DIR)/9_global_route.incremental.rpt --output $(FLOW_DIR)/congestion.png

# Clock arrival by domain and gated branch, in the functional and test clocking at the slow and fast corners,
# and each SRAM's BIST clock beside its functional clock and the BIST comparator
# The figures are read with sign-off's parasitics of the routed layout. bist has
# the clocks of func, and shift and capture share the test clocking.
SPEF_DIR ?= $(BUILD)/signoff-full/parasitics
CLOCK_MODES := func test
REPORT_CORNERS := slow fast
corner_spef = $(SPEF_DIR)/$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef

define need_spef
	@$(foreach corner,$(REPORT_CORNERS),test -f $(call corner_spef,$(corner)) \
	  || { echo "$@: FAIL parasitics $(call corner_spef,$(corner)) are missing"; exit 1; } &&) true
endef

clock-report:
	$(call need_layout,$(FLOW_DIR)/11_eco.odb,eco)
	$(need_spef)
	@$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(REPORT_CORNERS),\
	  echo "clock-report: $(mode) mode at $(corner)" && \
	  STAGE=11_eco MODE=$(mode) CORNER=$(corner) SPEF=$(call corner_spef,$(corner)) \
	  $(PLACE_AND_ROUTE) flow/clock_report.tcl > $(FLOW_DIR)/clock_report_$(mode)_$(corner).log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/clock_report_$(mode)_$(corner).log; exit 1; } &&)) true
	$(PYTHON) scripts/clock_skew.py $(addprefix --corner ,$(REPORT_CORNERS)) \
	  $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(REPORT_CORNERS),\
	  $(mode).$(corner)=$(FLOW_DIR)/11_eco.clock.$(mode).$(corner).tsv)) --output $(FLOW_DIR)/11_eco.clock_skew.txt

# Show that the clock summary fails on an unparsed line, an empty table, a missing corner, and a table
# that lacks an SRAM's functional or BIST clock pin or the BIST comparator's registers
# The SRAM cases are copies of one whole table with a line taken out or changed,
# and the whole table must pass first.
CLOCK_BAD_DIR := $(BUILD)/clock_report_bad
CLOCK_WHOLE := tests/cases/clock_test_slow_memories.tsv
CLOCK_SUMMARY_SLOW = $(PYTHON) scripts/clock_skew.py --corner slow

clock-report-bad:
	$(PYTHON) scripts/expect_failure.py --says "unparsed line" \
	  -- $(PYTHON) scripts/clock_skew.py test.slow=tests/cases/clock_test_slow_unparsed.tsv \
	  test.fast=tests/cases/clock_test_fast_empty.tsv
	$(PYTHON) scripts/expect_failure.py --says "no sinks" \
	  -- $(PYTHON) scripts/clock_skew.py test.fast=tests/cases/clock_test_fast_empty.tsv \
	  test.slow=tests/cases/clock_test_slow_unparsed.tsv
	$(PYTHON) scripts/expect_failure.py --says "no table of test mode at the fast corner" \
	  -- $(PYTHON) scripts/clock_skew.py test.slow=tests/cases/clock_test_slow_unparsed.tsv
	@mkdir -p $(CLOCK_BAD_DIR)
	$(CLOCK_SUMMARY_SLOW) test.slow=$(CLOCK_WHOLE) > $(CLOCK_BAD_DIR)/whole.txt
	grep -v -F 'u_core.g_bank[7].u_bank_ram.u_macro/B_BIST_CLK' $(CLOCK_WHOLE) > $(CLOCK_BAD_DIR)/no_bist_clock.tsv
	grep -v -F 'u_core.g_membership[0].u_membership_ram.u_macro/A_CLK' $(CLOCK_WHOLE) > $(CLOCK_BAD_DIR)/no_functional_clock.tsv
	sed '/^# memory u_core.g_membership/s/ A_BIST_CLK//' $(CLOCK_WHOLE) > $(CLOCK_BAD_DIR)/cell_without_bist_clock.tsv
	grep -v '^# memory u_core.g_bank' $(CLOCK_WHOLE) > $(CLOCK_BAD_DIR)/bank_not_named.tsv
	grep -v '^# memory ' $(CLOCK_WHOLE) > $(CLOCK_BAD_DIR)/no_memories.tsv
	grep -v -F 'u_core.u_bist.' $(CLOCK_WHOLE) > $(CLOCK_BAD_DIR)/no_comparator.tsv
	grep -v '^[^#].*u_core\.u_bist\.fail\[10\]' $(CLOCK_WHOLE) > $(CLOCK_BAD_DIR)/comparator_unclocked.tsv
	sed 's/^# memory \(u_core.g_bank[^:]*\):/# memory \1/' $(CLOCK_WHOLE) > $(CLOCK_BAD_DIR)/memory_unparsed.tsv
	$(PYTHON) scripts/expect_failure.py \
	  --says "no arrival at the BIST clock pin u_core.g_bank[7].u_bank_ram.u_macro/B_BIST_CLK" \
	  -- $(CLOCK_SUMMARY_SLOW) test.slow=$(CLOCK_BAD_DIR)/no_bist_clock.tsv
	$(PYTHON) scripts/expect_failure.py \
	  --says "no arrival at the functional clock pin u_core.g_membership[0].u_membership_ram.u_macro/A_CLK" \
	  -- $(CLOCK_SUMMARY_SLOW) test.slow=$(CLOCK_BAD_DIR)/no_functional_clock.tsv
	$(PYTHON) scripts/expect_failure.py --says "has no BIST clock pin A_BIST_CLK beside port A's other clock" \
	  -- $(CLOCK_SUMMARY_SLOW) test.slow=$(CLOCK_BAD_DIR)/cell_without_bist_clock.tsv
	$(PYTHON) scripts/expect_failure.py --says "is a BIST clock pin of an SRAM that the table does not name" \
	  -- $(CLOCK_SUMMARY_SLOW) test.slow=$(CLOCK_BAD_DIR)/bank_not_named.tsv
	$(PYTHON) scripts/expect_failure.py --says "names no SRAM" \
	  -- $(CLOCK_SUMMARY_SLOW) test.slow=$(CLOCK_BAD_DIR)/no_memories.tsv
	$(PYTHON) scripts/expect_failure.py --says "names no BIST comparator register" \
	  -- $(CLOCK_SUMMARY_SLOW) test.slow=$(CLOCK_BAD_DIR)/no_comparator.tsv
	$(PYTHON) scripts/expect_failure.py \
	  --says "no arrival at 1 of the 3 BIST comparator registers, first u_core.u_bist.fail[10]" \
	  -- $(CLOCK_SUMMARY_SLOW) test.slow=$(CLOCK_BAD_DIR)/comparator_unclocked.tsv
	$(PYTHON) scripts/expect_failure.py --says "unparsed line: # memory u_core.g_bank[7].u_bank_ram.u_macro A_BIST_CLK" \
	  -- $(CLOCK_SUMMARY_SLOW) test.slow=$(CLOCK_BAD_DIR)/memory_unparsed.tsv

# Scan enable tree from its pad to every scan flop and clock gate, in shift at the slow and fast corners
scan-enable-report:
	$(call need_layout,$(FLOW_DIR)/11_eco.odb,eco)
	$(need_spef)
	@$(foreach corner,$(REPORT_CORNERS),\
	  STAGE=11_eco CORNER=$(corner) SPEF=$(call corner_spef,$(corner)) \
	  $(PLACE_AND_ROUTE) flow/scan_enable_report.tcl > $(FLOW_DIR)/scan_enable_$(corner).log 2>&1 \
	  || { grep "^Scan enable: " $(FLOW_DIR)/scan_enable_$(corner).log; tail -3 $(FLOW_DIR)/scan_enable_$(corner).log; exit 1; } \
	  && grep "^Scan enable: " $(FLOW_DIR)/scan_enable_$(corner).log &&) true

# Feed points of the supplies at their pads, for the sign-off configuration
power-sources:
	$(call need_layout,$(FLOW_DIR)/11_eco.odb,eco)
	$(PLACE_AND_ROUTE) flow/power_sources.tcl > $(FLOW_DIR)/power_sources.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/power_sources.log; exit 1; }
	cat $(FLOW_DIR)/power_sources.toml

# Sign-off of timing and limits between layouts, and the whole run
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/octans.toml
SIGNOFF_CORES ?= 14

signoff-slack: gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only slack,electrical --out $(BUILD)/signoff-slack

# From a clean checkout to GDS, the whole sign-off run and the own checks
# The record run writes its figures into runs/signoff.csv, which is then
# committed, and the reports and hand-off read its output folder. A release
# run compares its figures with that record instead, writes into a folder of
# its own, and runs the own checks and the hand-off beside the sign-off. Every
# check runs even when one before it fails. The release run's sign-off takes
# 8 threads, so that the own checks and the hand-off have the rest of the 15
# cores beside it.
SIGNOFF_FLAGS ?= --record
SIGNOFF_RUN_NAME ?= signoff-full
SIGNOFF_OUT = $(BUILD)/$(SIGNOFF_RUN_NAME)
LAYOUT_CHECKS := own-checks check-power-revision-b check-utilization-routed check-keepout check-spares \
  base-digest-check worst-paths check-root-gates check-drc-windows

.PHONY: signoff-run layout-checks release-checks release-built bench-hold-short-bad

# Sign off the layout, with the log beside its output folder
signoff-run:
	@echo "signoff: octans, $(SIGNOFF_CORES) threads, $(SIGNOFF_FLAGS)"
	@start=$$(date +%s); status=0; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	    > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	  echo "signoff: octans finished after $$(( $$(date +%s) - start )) s"; tail -n 1 $(SIGNOFF_OUT).log; exit $$status

# The kit's DRC decks on windows round the pads, inside which sign-off's DRC
# judges none of the layout's shapes (scripts/drc_windows.py)
DRC_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DRC_WINDOWS = $(LAYOUT_PYTHON) scripts/drc_windows.py --deck-dir $(DRC_DECK_DIR) --python $(LAYOUT_PYTHON)
DRC_WINDOWS_BAD_DIR := $(BUILD)/drc_windows_bad

.PHONY: check-drc-windows check-drc-windows-bad check-drc-macros

check-drc-windows:
	$(call need_file,$(GDS),the streamed GDS)
	$(DRC_WINDOWS) --gds $(GDS) --top octans --out $(BUILD)/drc_windows --jobs 3 --mp 4

# The same decks on a window round each SRAM, which sign-off's DRC also takes as
# a black box (eleven windows, about an hour; not part of the layout checks)
check-drc-macros:
	$(call need_file,$(GDS),the streamed GDS)
	$(DRC_WINDOWS) --gds $(GDS) --top octans --out $(BUILD)/drc_macros --around '^RM_IHPSG13_' --depth 20 \
	  --jobs 3 --mp 4

# A TopVia2 array over a vdd pad's own rail cuts, in a small layout of the kit's pad
check-drc-windows-bad:
	@mkdir -p $(DRC_WINDOWS_BAD_DIR)
	$(LAYOUT_PYTHON) tests/cases/drc_pad_vias.py --io-gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
	  --output $(DRC_WINDOWS_BAD_DIR)/pad_vias.gds
	$(PYTHON) scripts/expect_failure.py --says "TV2.a:" --says "TV2.b:" -- $(DRC_WINDOWS) \
	  --gds $(DRC_WINDOWS_BAD_DIR)/pad_vias.gds --top octans --out $(DRC_WINDOWS_BAD_DIR)/run \
	  --only 290,165,310,170 --jobs 2 --mp 2

# Own checks of the layout
layout-checks:
	@status=0; for check in $(LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "layout-checks: an own check failed"; fi; exit $$status

signoff: gds
	@status=0; $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory layout-checks || status=1; \
	  if [ $$status -ne 0 ]; then echo "signoff: sign-off or an own check failed"; fi; exit $$status

# Hand-off reports and views of the layout
HANDOFF_STEPS := power-reports power-branches final-netlist-sims views views-check views-check-bad

handoff: gds
	@status=0; for step in $(HANDOFF_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "handoff: a report, view or check failed"; fi; exit $$status

# Show that the record run left every stage up to date
release-built:
	@STAMP_NO_REBUILD=1 $(MAKE) --no-print-directory gds \
	  || { echo "release: FAIL a stage is not up to date with the record run; no stage is rebuilt here"; exit 1; }

# Own checks and hand-off, which read the record run's sign-off output
release-checks:
	@status=0; $(MAKE) --no-print-directory layout-checks || status=1; \
	  $(MAKE) --no-print-directory handoff || status=1; exit $$status

# Release sign-off of the record run's build against the committed record, with
# the own checks and the hand-off beside it
release: release-built
	@status=0; start=$$(date +%s); \
	  $(MAKE) --no-print-directory signoff-run SIGNOFF_FLAGS=--release SIGNOFF_RUN_NAME=signoff-release SIGNOFF_CORES=8 \
	    > $(BUILD)/release-signoff.log 2>&1 & run=$$!; \
	  $(MAKE) --no-print-directory release-checks > $(BUILD)/release-checks.log 2>&1 & checks=$$!; \
	  wait $$checks || status=1; echo "release: own checks and hand-off finished after $$(( $$(date +%s) - start )) s"; \
	  wait $$run || status=1; echo "release: sign-off finished after $$(( $$(date +%s) - start )) s"; \
	  grep -h "^release\|^signoff\|FAIL\|^SIGNOFF\|: PASS" $(BUILD)/release-signoff.log; \
	  grep -h "FAIL\|: PASS\|failed" $(BUILD)/release-checks.log | head -40; \
	  if [ $$status -ne 0 ]; then echo "release: FAIL"; else echo "release: PASS"; fi; exit $$status

# Picture of the placed layout
picture:
	$(call need_layout,$(FLOW_DIR)/7_detail_place.key $(FLOW_DIR)/7_detail_place.def,detail_place)
	@$(STAMP) --name picture --key $(FLOW_DIR)/picture.key \
	  --inputs flow/image.tcl $(FLOW_DIR)/7_detail_place.key --outputs $(FLOW_DIR)/octans.png \
	  --log $(FLOW_DIR)/picture.log \
	  -- env QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/7_detail_place.def IMAGE=$(FLOW_DIR)/octans.png \
	  $(LAYOUT_VIEWER) -no_init -threads $(THREADS) -exit flow/image.tcl

# Placed timing in the functional and BIST modes
TIMING_MODES := func bist shift

timing:
	$(call need_layout,$(FLOW_DIR)/7_detail_place.key,detail_place)
	@$(foreach mode,$(TIMING_MODES),\
	  MODE=$(mode) MODE_SDC=constraints/octans_$(mode).sdc $(STAMP) --name timing_$(mode) \
	  --key $(FLOW_DIR)/timing_$(mode).key --inputs flow/common.tcl flow/settings.tcl flow/report_timing.tcl \
	  $(SDC_FILES) $(FLOW_DIR)/7_detail_place.key --outputs $(FLOW_DIR)/7_detail_place.$(mode).timing.rpt \
	  --log $(FLOW_DIR)/timing_$(mode).log -- $(PLACE_AND_ROUTE) flow/report_timing.tcl &&) true
	$(PYTHON) scripts/worst_paths.py \
	  $(foreach mode,$(TIMING_MODES),$(mode)=$(FLOW_DIR)/7_detail_place.$(mode).timing.rpt)

# Reports and checks of the placed layout

check-constraints:
	$(call need_layout,$(FLOW_DIR)/7_detail_place.check_setup.rpt,detail_place)
	$(PYTHON) scripts/check_constraints.py --setup $(FLOW_DIR)/7_detail_place.check_setup.rpt \
	  --no-match '$(SYNTHESIS_NO_MATCH)' $(SYNTH_DIR)/synth.log $(FLOW_DIR)/[1-7]_*.log

# The placed layout still lacks the clock trees and the repairs of the later
# stages, about 2% of the core, so it is held to 2 points around the target;
# check-utilization-routed holds the routed layout to the specification's half point.
PLACED_UTILIZATION_TOLERANCE := 0.02

check-floorplan:
	$(call need_layout,$(FLOW_DIR)/7_detail_place.def $(FLOW_DIR)/scan_chains.txt,detail_place)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --tolerance $(PLACED_UTILIZATION_TOLERANCE) \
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

# Continuous integration, the test command of the README
# Sign-off judges the bench, mutants and coverage on the RTL, the flow runs to
# a placed and stitched design with its own checks and the equivalence proof,
# sign-off's early run holds the placed design to the limits, and the model and
# own-check tests close it.
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage

ci:
	$(SIGNOFF) run signoff/octans.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-ci
	$(MAKE) --no-print-directory ci-flow
	$(SIGNOFF) run signoff/octans.toml --early $(FLOW_DIR)/7_detail_place.def --out $(BUILD)/signoff-early
	$(MAKE) --no-print-directory model-test cases-check
	$(MAKE) --no-print-directory check-unknowns-rtl check-sram-collision check-capture-sram own-checks-bad reports-bad power-reports-bad clock-report-bad \
	  layout-threads-bad base-digest-bad-cases tool-versions-bad check-drc-windows-bad
	$(MAKE) --no-print-directory -j2 --output-sync=target bench-collision-bad bench-hold-short-bad

# Soft reset length check on a short core hold
# The copy of the reset control holds the core in reset for 4 cycles instead of
# 16, so load_ready is low for less than the sequence's 16 load_clk cycles in
# the sweep of the soft_reset run. The older bad case, bench-load-hold-bad, no
# longer fails the run since the drain step lengthened the sequence, and is
# kept out of CI as a listed miss.
BENCH_SHORT_DIR := $(BENCH_DIR)/hold_short_bad
BENCH_SHORT_BINARY := $(BENCH_SHORT_DIR)/obj/octans_tb
BENCH_SHORT_RTL := $(filter-out rtl/octans_reset_control.sv,$(BENCH_RTL)) tests/cases/reset_control_hold_short.sv

$(BENCH_SHORT_BINARY): $(BENCH_MODELS) $(BENCH_SHORT_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_SHORT_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_SHORT_DIR)/obj -o octans_tb \
	  $(BENCH_MODELS) $(BENCH_SHORT_RTL) $(BENCH_SOURCES) > $(BENCH_SHORT_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_SHORT_DIR)/build.log; exit 1; }

bench-hold-short-bad: $(BENCH_SHORT_BINARY)
	$(PYTHON) scripts/expect_failure.py --says "under the 16 load_clk cycles of the sequence" \
	  -- sh -c '$(BENCH_SHORT_BINARY) +test=soft_reset +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_SHORT_DIR)/soft_reset.log 2>&1; grep -m 2 FAIL $(BENCH_SHORT_DIR)/soft_reset.log; \
	  test "$$(grep -v "^- " $(BENCH_SHORT_DIR)/soft_reset.log | tail -1)" = "BENCH PASS"'

clean-flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)
