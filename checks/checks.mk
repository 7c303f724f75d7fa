# Own checks

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
SYNTH_DIR ?= $(BUILD)/synth
PYTHON ?= python3
THREADS ?= 4
OPENROAD ?= openroad
PDK_ROOT ?= /opt/pdk

CHECKS_DIR := $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
CHECK_RUN := $(PYTHON) checks/run.py --timeout $(CHECK_TIMEOUT)
CHECK_RTL ?= $(sort $(wildcard rtl/*.sv))

# The simulator runs a four-state simulation of a file list given with -f, and
# SIM_NETLIST_FLAGS adds what a netlist with the kit's zero-delay cell models needs.
# Both come from the tool include.
SIM ?=
SIM_NETLIST_FLAGS ?=

# Kit models
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Netlists: the synthesized one, and one written from the routed layout, else from the last placed one
SYNTH_NETLIST ?= $(SYNTH_DIR)/octans.v
ROUTED_DEF ?= $(FLOW_DIR)/final.def
PLACED_DEF ?= $(FLOW_DIR)/7_detail_place.def
LAYOUT_DEF ?= $(firstword $(wildcard $(ROUTED_DEF)) $(wildcard $(PLACED_DEF)))
LAYOUT_SPEF ?=
LAYOUT_NETLIST := $(CHECKS_DIR)/layout/octans.v
SCAN_REPORT ?= $(FLOW_DIR)/scan_chains.txt
POWER_SDC ?= constraints/octans_func.sdc

# Targets of the specification
GATED_MIN_PCT := 90
IDLE_MAX_PCT := 6
HALF_LOAD_MAX_PCT := 65
ANNOTATED_MIN_PCT := 95

.PHONY: own-checks own-checks-bad check-unknowns check-unknowns-rtl check-unknowns-synth \
  check-unknowns-layout check-scan check-bist check-power check-gating check-gating-synth \
  check-selects check-idle-clocks check-idle-clocks-bad check-gates check-gates-bad check-gates-load-bad \
  check-reset-order check-reset-order-bad power-activity power-branches layout-netlist check-unknowns-bad check-scan-bad check-bist-bad \
  check-power-bad check-gating-bad check-selects-bad check-scan-held-bad check-scan-sdf check-bist-sdf \
  check-scan-sdf-bad check-bist-sdf-bad final-netlist-sims check-capture check-capture-sdf check-capture-sdf-bad \
  check-sram-collision check-sram-collision-bad check-capture-sram check-capture-sram-bad

own-checks: check-unknowns check-scan check-bist check-power check-idle-clocks check-gates check-reset-order \
  check-gating check-selects

own-checks-bad: check-unknowns-bad check-scan-bad check-scan-held-bad check-bist-bad check-power-bad \
  check-idle-clocks-bad check-gates-bad check-gates-load-bad check-reset-order-bad check-gating-bad check-selects-bad \
  check-capture-unknowns-bad check-scan-used-bad check-sram-collision-bad check-capture-sram-bad

# Write a file list: $(1) list, $(2) design and bench files
define file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_MODELS) $(2) > $(1)
endef

define need_file
	@test -f "$(1)" || { echo "checks: FAIL $(2) $(1) is missing"; exit 1; }
endef

# Netlist of the layout, from a copy of the layout taken afresh on every run
# The checks read the copy, so that a layout rewritten during a run cannot mix two layouts.
LAYOUT_COPY := $(CHECKS_DIR)/layout/octans.def

layout-netlist:
	@test -n "$(LAYOUT_DEF)" || { echo "checks: FAIL no layout, neither $(ROUTED_DEF) nor $(PLACED_DEF)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/layout
	@echo "checks: netlist of $(LAYOUT_DEF)"
	@cp $(LAYOUT_DEF) $(LAYOUT_COPY)
	@rm -f $(CHECKS_DIR)/layout/scan_chains.txt
	@if test -f $(SCAN_REPORT); then cp $(SCAN_REPORT) $(CHECKS_DIR)/layout/scan_chains.txt; fi
	@echo "$(LAYOUT_DEF)" > $(CHECKS_DIR)/layout/source.txt
	@LAYOUT_DEF=$(LAYOUT_COPY) LAYOUT_NETLIST=$(LAYOUT_NETLIST) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  checks/layout_netlist.tcl > $(CHECKS_DIR)/layout/netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/layout/netlist.log; echo "checks: FAIL cannot write the layout netlist"; exit 1; }

# Control outputs known after reset
check-unknowns: check-unknowns-rtl check-unknowns-synth check-unknowns-layout

check-unknowns-rtl:
	$(call file_list,$(CHECKS_DIR)/unknowns/rtl.f,$(CHECK_RTL) checks/checks_tb.sv)
	@$(CHECK_RUN) --log $(CHECKS_DIR)/unknowns/rtl.log --pass-word "CHECK PASS" \
	  -- $(SIM) -f $(CHECKS_DIR)/unknowns/rtl.f +check=unknowns

# Root-level clock gates close after each kind of activity, in the RTL
check-gates:
	$(call file_list,$(CHECKS_DIR)/gates/rtl.f,+define+CHECK_GATES $(CHECK_RTL) checks/checks_tb.sv)
	@$(CHECK_RUN) --log $(CHECKS_DIR)/gates/rtl.log --pass-word "CHECK PASS" \
	  -- $(SIM) -f $(CHECKS_DIR)/gates/rtl.f +check=gates

# Order of the core and load resets in soft resets, in the RTL
check-reset-order:
	$(call file_list,$(CHECKS_DIR)/reset_order/rtl.f,+define+CHECK_RESET_ORDER $(CHECK_RTL) checks/checks_tb.sv)
	@$(CHECK_RUN) --log $(CHECKS_DIR)/reset_order/rtl.log --pass-word "CHECK PASS" \
	  -- $(SIM) -f $(CHECKS_DIR)/reset_order/rtl.f +check=reset_order

check-unknowns-synth:
	$(call need_file,$(SYNTH_NETLIST),synthesized netlist)
	$(call file_list,$(CHECKS_DIR)/unknowns/synth.f,$(SYNTH_NETLIST) checks/checks_tb.sv)
	@$(CHECK_RUN) --log $(CHECKS_DIR)/unknowns/synth.log --pass-word "CHECK PASS" \
	  -- $(SIM) $(SIM_NETLIST_FLAGS) -f $(CHECKS_DIR)/unknowns/synth.f +check=unknowns

check-unknowns-layout: layout-netlist
	$(call file_list,$(CHECKS_DIR)/unknowns/layout.f,$(LAYOUT_NETLIST) checks/checks_tb.sv)
	@$(CHECK_RUN) --log $(CHECKS_DIR)/unknowns/layout.log --pass-word "CHECK PASS" \
	  -- $(SIM) $(SIM_NETLIST_FLAGS) -f $(CHECKS_DIR)/unknowns/layout.f +check=unknowns

# Scan shift through every chain, with the chains traced in the netlist
check-scan: layout-netlist
	$(call need_file,$(CHECKS_DIR)/layout/scan_chains.txt,copy of the scan chain report)
	@mkdir -p $(CHECKS_DIR)/scan
	@$(PYTHON) checks/scan_chains.py $(LAYOUT_NETLIST) --report $(CHECKS_DIR)/layout/scan_chains.txt \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) --args $(CHECKS_DIR)/scan/chains.args
	$(call file_list,$(CHECKS_DIR)/scan/layout.f,$(LAYOUT_NETLIST) checks/checks_tb.sv checks/sram_collision.sv)
	@$(CHECK_RUN) --log $(CHECKS_DIR)/scan/shift.log --pass-word "CHECK PASS" \
	  -- $(SIM) $(SIM_NETLIST_FLAGS) -f $(CHECKS_DIR)/scan/layout.f -f $(CHECKS_DIR)/scan/chains.args \
	  +check=scan +core_period_ns=40

# Memory BIST read over SPI
check-bist: layout-netlist
	$(call file_list,$(CHECKS_DIR)/bist/layout.f,$(LAYOUT_NETLIST) checks/checks_tb.sv)
	@$(CHECK_RUN) --log $(CHECKS_DIR)/bist/layout.log --pass-word "CHECK PASS" \
	  -- $(SIM) $(SIM_NETLIST_FLAGS) -f $(CHECKS_DIR)/bist/layout.f +check=bist

# Scan shift and BIST with the delays of the routed layout
# The SDF is written from the routed layout and the parasitics that sign-off extracted from it, one
# file for each corner. The tool include gives SIM_SDF, the option that annotates the file after it
# (bench scope first), SIM_TIMING_FLAGS, and the patterns of the simulator's annotation and timing
# check summaries, which the run must match in full.
SIM_SDF ?=
SIM_TIMING_FLAGS ?=
SIM_SDF_SUMMARY ?=
SIM_TIMING_SUMMARY ?=
SDF_CORNERS ?= typ slow fast
SDF_SPEF_DIR ?= $(BUILD)/signoff-full/parasitics
SDF_DIR := $(CHECKS_DIR)/sdf
sdf_spef = $(SDF_SPEF_DIR)/$(word 2,$(subst :, ,$(filter $(1):%,typ:typ_1p20V_25C slow:slow_1p08V_125C fast:fast_1p32V_m40C))).spef
CHECK_SDF_RUN = $(CHECK_RUN) --sdf-summary '$(SIM_SDF_SUMMARY)' --timing-summary '$(SIM_TIMING_SUMMARY)'

define need_sim_sdf
	@test -n "$(SIM_SDF)" -a -n "$(SIM_SDF_SUMMARY)" -a -n "$(SIM_TIMING_SUMMARY)" \
	  || { echo "checks: FAIL the tool include sets no SIM_SDF, SIM_SDF_SUMMARY or SIM_TIMING_SUMMARY"; exit 1; }
endef

.PRECIOUS: $(SDF_DIR)/%.sdf
$(SDF_DIR)/%.sdf: layout-netlist
	$(call need_file,$(call sdf_spef,$*),parasitics of the $* corner)
	@mkdir -p $(SDF_DIR)
	@echo "checks: SDF of $(LAYOUT_DEF) at the $* corner, parasitics $(call sdf_spef,$*)"
	@LAYOUT_DEF=$(LAYOUT_COPY) SDF_CORNER=$* SDF_SPEF=$(call sdf_spef,$*) SDF_FILE=$@ \
	  $(PLACE_AND_ROUTE) checks/sdf.tcl > $(SDF_DIR)/$*.log 2>&1 \
	  || { tail -20 $(SDF_DIR)/$*.log; echo "checks: FAIL cannot write the SDF"; exit 1; }
	@grep "^SDF: " $(SDF_DIR)/$*.log

check-scan-sdf: $(addprefix check-scan-sdf-,$(SDF_CORNERS))
check-bist-sdf: $(addprefix check-bist-sdf-,$(SDF_CORNERS))

check-scan-sdf-%: $(SDF_DIR)/%.sdf check-scan
	$(need_sim_sdf)
	@$(CHECK_SDF_RUN) --left-out $<.left_out --log $(CHECKS_DIR)/scan/shift_$*.log --pass-word "CHECK PASS" \
	  -- $(SIM) $(SIM_TIMING_FLAGS) -f $(CHECKS_DIR)/scan/layout.f -f $(CHECKS_DIR)/scan/chains.args \
	  $(SIM_SDF)checks_tb.dut=$< +check=scan +core_period_ns=40

check-bist-sdf-%: $(SDF_DIR)/%.sdf check-bist
	$(need_sim_sdf)
	@$(CHECK_SDF_RUN) --left-out $<.left_out --log $(CHECKS_DIR)/bist/layout_$*.log --pass-word "CHECK PASS" \
	  -- $(SIM) $(SIM_TIMING_FLAGS) -f $(CHECKS_DIR)/bist/layout.f $(SIM_SDF)checks_tb.dut=$< +check=bist

# Scan capture of a random pattern, without delays and with those of the routed layout
# Each run writes every bit that comes out of the chains after the capture clock, and the runs with
# delays must give the same bits as the run without.
CAPTURE_DIR := $(CHECKS_DIR)/capture
CAPTURE_SEED ?= 1
CAPTURE_CORNERS ?= slow fast
CAPTURE_ARGS = +check=capture +core_period_ns=40 +capture_seed=$(CAPTURE_SEED)
CAPTURE_REFERENCE := $(CAPTURE_DIR)/zero_delay.txt

# Captured bits that may stay unknown without delays
# The bench clears the SRAMs with the memory BIST before the pattern, so every
# captured bit is known. A bit unknown in both runs would go uncompared.
CAPTURE_UNKNOWN_MAX ?= 0

# SRAM read data and words that the scan load leaves undefined
# checks/sram_collision.sv is bound into every SRAM model of the scan and capture runs. Its
# unit bench drives a two-port and a single-port macro through read and write collisions,
# BIST select changes at a clock edge and writes by both ports, and checks what the monitors
# count and mark.
SRAM_COLLISION_DIR := $(CHECKS_DIR)/sram_collision
SRAM_COLLISION_MODELS := $(filter $(KIT_REF)/sg13g2_sram/%,$(CHECK_MODELS))

check-sram-collision:
	@mkdir -p $(SRAM_COLLISION_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(SRAM_COLLISION_MODELS) checks/sram_collision.sv \
	  tests/cases/sram_collision_tb.sv > $(SRAM_COLLISION_DIR)/unit.f
	@$(CHECK_RUN) --log $(SRAM_COLLISION_DIR)/unit.log --pass-word "CHECK PASS" \
	  -- $(SIM) -f $(SRAM_COLLISION_DIR)/unit.f

check-capture: check-scan check-sram-collision
	@mkdir -p $(CAPTURE_DIR)
	@rm -f $(CAPTURE_REFERENCE)
	@$(CHECK_RUN) --log $(CAPTURE_DIR)/capture.log --pass-word "CHECK PASS" \
	  -- $(SIM) $(SIM_NETLIST_FLAGS) -f $(CHECKS_DIR)/scan/layout.f -f $(CHECKS_DIR)/scan/chains.args \
	  $(CAPTURE_ARGS) +capture_file=$(CAPTURE_REFERENCE)
	@$(CHECK_RUN) --log $(CAPTURE_DIR)/capture_unknowns.log --pass-word "CHECK PASS" \
	  -- $(PYTHON) checks/capture_compare.py $(LAYOUT_NETLIST) --expected $(CAPTURE_REFERENCE) \
	  --unknown-max $(CAPTURE_UNKNOWN_MAX)

check-capture-sdf: $(addprefix check-capture-sdf-,$(CAPTURE_CORNERS))

check-capture-sdf-%: $(SDF_DIR)/%.sdf check-capture
	$(need_sim_sdf)
	@rm -f $(CAPTURE_DIR)/sdf_$*.txt
	@$(CHECK_SDF_RUN) --left-out $<.left_out --log $(CAPTURE_DIR)/capture_$*.log --pass-word "CHECK PASS" \
	  -- $(SIM) $(SIM_TIMING_FLAGS) -f $(CHECKS_DIR)/scan/layout.f -f $(CHECKS_DIR)/scan/chains.args \
	  $(SIM_SDF)checks_tb.dut=$< $(CAPTURE_ARGS) +capture_file=$(CAPTURE_DIR)/sdf_$*.txt
	@$(CHECK_RUN) --log $(CAPTURE_DIR)/capture_compare_$*.log --pass-word "CHECK PASS" \
	  -- $(PYTHON) checks/capture_compare.py $(LAYOUT_NETLIST) --expected $(CAPTURE_REFERENCE) \
	  --actual $(CAPTURE_DIR)/sdf_$*.txt

# ECO register written over SPI, captured and read at its place in a scan chain
# Its chain and its bit of the unload come from the layout's chain report and the
# list of spares that the ECO used.
ECO_REGISTER_DIR := $(CHECKS_DIR)/eco_register
ECO_REGISTER_BAD_DIR := $(CHECKS_DIR)/bad/eco_register
ECO_REGISTER_ARGS = +check=eco_register +core_period_ns=40

.PHONY: check-eco-register check-eco-register-bad

define eco_register_place
	$(call need_file,$(CHECKS_DIR)/layout/scan_chains.txt,copy of the scan chain report)
	$(call need_file,$(SPARE_USED),list of the spares that the ECO used)
	@mkdir -p $(dir $(1))
	@$(PYTHON) checks/eco_register.py $(LAYOUT_NETLIST) --report $(CHECKS_DIR)/layout/scan_chains.txt \
	  --used-spares $(SPARE_USED) --args $(1)
endef

check-eco-register: layout-netlist
	$(call eco_register_place,$(ECO_REGISTER_DIR)/register.args)
	$(call file_list,$(ECO_REGISTER_DIR)/layout.f,$(LAYOUT_NETLIST) checks/checks_tb.sv)
	@$(CHECK_RUN) --log $(ECO_REGISTER_DIR)/register.log --pass-word "CHECK PASS" \
	  -- $(SIM) $(SIM_NETLIST_FLAGS) -f $(ECO_REGISTER_DIR)/layout.f -f $(ECO_REGISTER_DIR)/register.args \
	  $(ECO_REGISTER_ARGS)

# The same test on copies of the layout netlist with the register's output stuck at 0 and at 1
# Each copy must fail at scan out in the pass that writes the other value.
check-eco-register-bad: check-eco-register-stuck-0 check-eco-register-stuck-1

check-eco-register-stuck-%: layout-netlist
	$(call eco_register_place,$(ECO_REGISTER_BAD_DIR)/register_$*.args)
	@$(PYTHON) checks/stick_output.py --netlist $(LAYOUT_NETLIST) --pin Q --value $* \
	  --instance "$$(sed -n 's/^+eco_register=//p' $(ECO_REGISTER_BAD_DIR)/register_$*.args)" \
	  --out $(ECO_REGISTER_BAD_DIR)/stuck_$*.v
	$(call file_list,$(ECO_REGISTER_BAD_DIR)/stuck_$*.f,$(ECO_REGISTER_BAD_DIR)/stuck_$*.v checks/checks_tb.sv)
	@place=$(ECO_REGISTER_BAD_DIR)/register_$*.args; \
	  register=$$(sed -n 's/^+eco_register=//p' $$place); chain=$$(sed -n 's/^+eco_chain=//p' $$place); \
	  bit=$$(sed -n 's/^+eco_bit=//p' $$place); invert=$$(sed -n 's/^+eco_invert=//p' $$place); \
	  $(CHECK_BAD) --pass-word "CHECK PASS" --log $(ECO_REGISTER_BAD_DIR)/stuck_$*.log \
	  --says "FAIL IRQ_ENABLE bit 2 ($$register) at bit $$bit of chain $$chain: expected $$(((1 - $*) ^ invert)), seen $$(($* ^ invert))" \
	  -- $(SIM) $(SIM_NETLIST_FLAGS) -f $(ECO_REGISTER_BAD_DIR)/stuck_$*.f -f $$place $(ECO_REGISTER_ARGS)

# Scan, capture and BIST runs on the final netlist, with their figures
FINAL_FIGURES := $(CHECKS_DIR)/final_netlist/figures.txt

final-netlist-sims: check-scan check-bist check-scan-sdf check-bist-sdf check-capture check-capture-sdf
	@mkdir -p $(dir $(FINAL_FIGURES))
	@{ echo "layout $$(cat $(CHECKS_DIR)/layout/source.txt)"; \
	  echo "parasitics $(foreach corner,$(SDF_CORNERS),$(call sdf_spef,$(corner)))"; \
	  for log in $(CHECKS_DIR)/scan/shift*.log $(CHECKS_DIR)/bist/layout*.log $(CAPTURE_DIR)/capture.log \
	    $(CAPTURE_DIR)/capture_unknowns.log $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE_DIR)/capture_$(corner).log \
	    $(CAPTURE_DIR)/capture_compare_$(corner).log); do \
	    grep -h "^FIGURE \|CHECK \|annotated\|violation" $$log | sed "s|^|$$(basename $$log .log): |"; \
	  done; } > $(FINAL_FIGURES)
	@echo "checks: figures in $(FINAL_FIGURES)"

# Activity of the three workloads on the layout netlist, and their power
POWER_WORKLOADS := workload:run half_load:run idle:idle
POWER_PARASITICS = $(if $(filter $(ROUTED_DEF),$(LAYOUT_DEF)),extract,estimate)

power-activity: layout-netlist
	$(call file_list,$(CHECKS_DIR)/power/rtl.f,$(CHECK_RTL) tb/octans_tb.sv checks/power_tb.sv)
	$(call file_list,$(CHECKS_DIR)/power/layout.f,$(LAYOUT_NETLIST) tb/octans_tb.sv checks/power_tb.sv)
	@for entry in $(POWER_WORKLOADS); do \
	  $(PYTHON) checks/power_workload.py --workload $${entry%%:*} --window $${entry##*:} \
	    --sim="$(SIM)" --netlist-flags="$(SIM_NETLIST_FLAGS)" \
	    --rtl-list $(CHECKS_DIR)/power/rtl.f --netlist-list $(CHECKS_DIR)/power/layout.f \
	    --netlist $(LAYOUT_NETLIST) --layout-def $(LAYOUT_COPY) --layout-source $(LAYOUT_DEF) --spef="$(LAYOUT_SPEF)" \
	    --parasitics $(POWER_PARASITICS) --sdc $(POWER_SDC) --openroad="$(OPENROAD)" --threads $(THREADS) \
	    --timeout $(CHECK_TIMEOUT) --out $(CHECKS_DIR)/power || exit 1; \
	done

check-power: power-activity
	@$(PYTHON) checks/power_targets.py $(CHECKS_DIR)/power --idle-max-pct $(IDLE_MAX_PCT) \
	  --half-max-pct $(HALF_LOAD_MAX_PCT) --least-annotated-pct $(ANNOTATED_MIN_PCT) \
	  --summary $(CHECKS_DIR)/power/summary.txt

# Power of the three workloads by clock branch and by unit
power-branches: power-activity
	@$(PYTHON) checks/power_branches.py --netlist $(LAYOUT_NETLIST) --folder $(CHECKS_DIR)/power \
	  --out $(CHECKS_DIR)/power/branches.txt

# SRAM chip selects in the idle and half-load windows
check-selects: power-activity
	@$(PYTHON) checks/chip_selects.py --netlist $(LAYOUT_NETLIST) --idle $(CHECKS_DIR)/power/idle.nets.tsv \
	  --half-load $(CHECKS_DIR)/power/half_load.nets.tsv --half-load-registers tests/cases/half_load.regs.hex

# Clock edges at the registers of every gated branch in the idle window
# Only the always-on gate's registers may be clocked while the chip idles.
ALWAYS_ON_GATE := u_core.u_always_on_clock_gate.u_cell

check-idle-clocks: power-activity
	@$(PYTHON) checks/idle_clocks.py --netlist $(LAYOUT_NETLIST) --nets $(CHECKS_DIR)/power/idle.nets.tsv \
	  --running $(ALWAYS_ON_GATE) --report $(CHECKS_DIR)/power/idle_clocks.txt

# The idle run again on a copy of the layout netlist whose host gate enable is tied high
IDLE_BAD_DIR := $(CHECKS_DIR)/bad/idle_clocks

check-idle-clocks-bad: layout-netlist
	@mkdir -p $(IDLE_BAD_DIR)
	@$(PYTHON) checks/tie_gate_open.py --netlist $(LAYOUT_NETLIST) --gate u_core.u_host_clock_gate.u_cell \
	  --out $(IDLE_BAD_DIR)/octans.v
	$(call file_list,$(IDLE_BAD_DIR)/rtl.f,$(CHECK_RTL) tb/octans_tb.sv checks/power_tb.sv)
	$(call file_list,$(IDLE_BAD_DIR)/layout.f,$(IDLE_BAD_DIR)/octans.v tb/octans_tb.sv checks/power_tb.sv)
	@$(PYTHON) checks/power_workload.py --workload idle --window idle \
	  --sim="$(SIM)" --netlist-flags="$(SIM_NETLIST_FLAGS)" \
	  --rtl-list $(IDLE_BAD_DIR)/rtl.f --netlist-list $(IDLE_BAD_DIR)/layout.f \
	  --netlist $(IDLE_BAD_DIR)/octans.v --parasitics none --sdc $(POWER_SDC) --openroad="$(OPENROAD)" \
	  --threads $(THREADS) --timeout $(CHECK_TIMEOUT) --out $(IDLE_BAD_DIR)
	@$(CHECK_BAD) --pass-word PASS --says "registers below u_core.u_host_clock_gate.u_cell are clocked at idle" \
	  --log $(CHECKS_DIR)/bad/idle_clocks.log \
	  -- $(PYTHON) checks/idle_clocks.py --netlist $(IDLE_BAD_DIR)/octans.v --nets $(IDLE_BAD_DIR)/idle.nets.tsv \
	  --running $(ALWAYS_ON_GATE) --report $(IDLE_BAD_DIR)/idle_clocks.txt

# Flops behind clock gates
check-gating: layout-netlist
	@$(PYTHON) checks/clock_gating.py $(LAYOUT_NETLIST) --minimum $(GATED_MIN_PCT) \
	  --report $(CHECKS_DIR)/layout/clock_gating.txt

check-gating-synth:
	$(call need_file,$(SYNTH_NETLIST),synthesized netlist)
	@mkdir -p $(CHECKS_DIR)/synth
	@$(PYTHON) checks/clock_gating.py $(SYNTH_NETLIST) --minimum $(GATED_MIN_PCT) \
	  --report $(CHECKS_DIR)/synth/clock_gating.txt

# Each check on a bad input, which it must fail for the stated reason
CHECK_BAD := $(CHECK_RUN) --must-fail

check-unknowns-bad:
	$(call file_list,$(CHECKS_DIR)/bad/unknowns.f,tests/cases/unknowns_unreset.sv checks/checks_tb.sv)
	@$(CHECK_BAD) --pass-word "CHECK PASS" --says "done x" --log $(CHECKS_DIR)/bad/unknowns.log \
	  -- $(SIM) -f $(CHECKS_DIR)/bad/unknowns.f +check=unknowns

check-scan-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(PYTHON) checks/scan_chains.py tests/cases/scan_sce_tied.v --args $(CHECKS_DIR)/bad/scan.args
	$(call file_list,$(CHECKS_DIR)/bad/scan.f,tests/cases/scan_sce_tied.v checks/checks_tb.sv)
	@$(CHECK_BAD) --pass-word "CHECK PASS" --says "chain 2: the walking one never reached scan_out" --log $(CHECKS_DIR)/bad/scan.log \
	  -- $(SIM) $(SIM_NETLIST_FLAGS) -f $(CHECKS_DIR)/bad/scan.f -f $(CHECKS_DIR)/bad/scan.args \
	  +check=scan +core_period_ns=40

# Spare flops on and off the chains, with and without an ECO's list of used spares
.PHONY: check-scan-used-bad
check-scan-used-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(PYTHON) checks/scan_chains.py tests/cases/scan_spares.v --args $(CHECKS_DIR)/bad/scan_spares.args
	@$(PYTHON) checks/scan_chains.py tests/cases/scan_spares_stitched.v --used tests/cases/scan_spares_used.txt \
	  --args $(CHECKS_DIR)/bad/scan_spares.args
	@$(PYTHON) scripts/expect_failure.py --says "used spare flop spare_001_flop is on no chain" \
	  -- $(PYTHON) checks/scan_chains.py tests/cases/scan_spares.v --used tests/cases/scan_spares_used.txt \
	  --args $(CHECKS_DIR)/bad/scan_spares.args
	@$(PYTHON) scripts/expect_failure.py --says "the chains hold 1 flops more" \
	  -- $(PYTHON) checks/scan_chains.py tests/cases/scan_spares_stitched.v --args $(CHECKS_DIR)/bad/scan_spares.args

check-scan-held-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(PYTHON) checks/scan_chains.py tests/cases/scan_small.v --args $(CHECKS_DIR)/bad/scan_small.args
	$(call file_list,$(CHECKS_DIR)/bad/scan_held.f,tests/cases/scan_small.v checks/checks_tb.sv tests/cases/scan_held_toggle.sv)
	@$(CHECK_BAD) --pass-word "CHECK PASS" --says "FAIL held inputs changed" --log $(CHECKS_DIR)/bad/scan_held.log \
	  -- $(SIM) $(SIM_NETLIST_FLAGS) -f $(CHECKS_DIR)/bad/scan_held.f -f $(CHECKS_DIR)/bad/scan_small.args \
	  +check=scan +core_period_ns=40

check-scan-sdf-bad:
	$(need_sim_sdf)
	@mkdir -p $(CHECKS_DIR)/bad
	@$(PYTHON) checks/scan_chains.py tests/cases/scan_small.v --args $(CHECKS_DIR)/bad/scan_small.args
	$(call file_list,$(CHECKS_DIR)/bad/scan_sdf.f,tests/cases/scan_small.v checks/checks_tb.sv)
	@$(CHECK_BAD) --pass-word "CHECK PASS" --says "after the capture" --log $(CHECKS_DIR)/bad/scan_sdf.log \
	  -- $(SIM) $(SIM_TIMING_FLAGS) -f $(CHECKS_DIR)/bad/scan_sdf.f -f $(CHECKS_DIR)/bad/scan_small.args \
	  $(SIM_SDF)checks_tb.dut=tests/cases/scan_en_late.sdf +check=scan +core_period_ns=40

# The last wire into each first stage of the read pointer's synchronizer in the load domain, a
# crossing from the core flops read_gray, is made slower than the test clock in a copy of the fast SDF.
# Nothing changes in shift, and no timing check fires, so the compare alone must find a stale bit
# captured by one of those stages. A stage shows it only where the pattern changed its source's value
# late enough in the load, so one pattern may miss it: the patterns of CAPTURE_BAD_SEEDS are run in
# turn until one catches it, and the target fails if none does.
CAPTURE_BAD_SINKS := *u_load_fifo.u_read_pointer_sync.stage*/D
CAPTURE_BAD_SDF := $(CHECKS_DIR)/bad/capture_fast.sdf
CAPTURE_BAD_SEEDS := 1 2 3 4 5 6

check-capture-sdf-bad: $(SDF_DIR)/fast.sdf check-scan
	$(need_sim_sdf)
	@mkdir -p $(CHECKS_DIR)/bad
	@$(PYTHON) checks/capture_bad_sdf.py $< --sink '$(CAPTURE_BAD_SINKS)' --delay 45 --output $(CAPTURE_BAD_SDF)
	@for seed in $(CAPTURE_BAD_SEEDS); do \
	  echo "checks: bad capture SDF with pattern seed $$seed"; \
	  $(MAKE) --no-print-directory check-capture CAPTURE_SEED=$$seed || exit 1; \
	  rm -f $(CHECKS_DIR)/bad/capture_$$seed.txt; \
	  $(CHECK_SDF_RUN) --left-out $<.left_out --log $(CHECKS_DIR)/bad/capture_$$seed.log --pass-word "CHECK PASS" \
	    -- $(SIM) $(SIM_TIMING_FLAGS) -f $(CHECKS_DIR)/scan/layout.f -f $(CHECKS_DIR)/scan/chains.args \
	    $(SIM_SDF)checks_tb.dut=$(CAPTURE_BAD_SDF) +check=capture +core_period_ns=40 +capture_seed=$$seed \
	    +capture_file=$(CHECKS_DIR)/bad/capture_$$seed.txt || exit 1; \
	  if $(CHECK_BAD) --pass-word "CHECK PASS" --says 'u_core.u_load_fifo.u_read_pointer_sync.stage[' \
	    --log $(CHECKS_DIR)/bad/capture_compare_$$seed.log -- $(PYTHON) checks/capture_compare.py $(LAYOUT_NETLIST) \
	    --expected $(CAPTURE_REFERENCE) --actual $(CHECKS_DIR)/bad/capture_$$seed.txt; then \
	    echo "checks: pattern seed $$seed caught the delayed crossing"; exit 0; fi; \
	done; echo "checks: FAIL no pattern of $(CAPTURE_BAD_SEEDS) caught the delayed crossing"; exit 1

# The unit bench of the SRAM monitor with port B's BIST clock stopped, a cycle it cannot judge
check-sram-collision-bad: check-sram-collision
	@mkdir -p $(CHECKS_DIR)/bad
	@$(CHECK_BAD) --pass-word "CHECK PASS" --says "rose 1, 1, 1 and 0 times in one core clock" \
	  --log $(CHECKS_DIR)/bad/sram_collision_clock.log -- $(SIM) -f $(SRAM_COLLISION_DIR)/unit.f +stop_b_bist_clock

# Capture files of the small chains with a two-port SRAM whose port A data reaches two flops
# The run with delays differs at a flop outside those two, leaves out the SRAM line, names no
# undefined port where the run without delays names one, or names a monitor count other than
# the netlist's count of two-port SRAMs. capture_sram_masked.txt, which differs at those two
# flops alone, passes under check-capture-sram.
CAPTURE_SRAM_NETLIST := tests/cases/capture_sram_small.v
CAPTURE_SRAM_BAD := outside:"u_flop_0_0 (bit 1 out) is 0 without delays and 1 with delays" \
  missing:"has no line of the SRAM monitors" \
  other:"the runs differ in the SRAM ports whose read data is undefined" \
  monitors:"0 SRAM monitors ran, but the netlist holds 1 SRAMs"

check-capture-sram:
	@mkdir -p $(CHECKS_DIR)/capture_sram
	@$(CHECK_RUN) --log $(CHECKS_DIR)/capture_sram/masked.log --pass-word "CHECK PASS" \
	  -- $(PYTHON) checks/capture_compare.py $(CAPTURE_SRAM_NETLIST) --expected tests/cases/capture_sram.txt \
	  --actual tests/cases/capture_sram_masked.txt
	@grep -q "1 left out as undefined SRAM read data" $(CHECKS_DIR)/capture_sram/masked.log \
	  || { echo "checks: FAIL capture_sram_masked.txt did not leave out one bit in a chain"; exit 1; }

check-capture-sram-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@set -e; for case in $(CAPTURE_SRAM_BAD); do \
	  name=$${case%%:*}; says=$${case#*:}; \
	  $(CHECK_BAD) --pass-word "CHECK PASS" --says "$$says" --log $(CHECKS_DIR)/bad/capture_sram_$$name.log \
	    -- $(PYTHON) checks/capture_compare.py $(CAPTURE_SRAM_NETLIST) --expected tests/cases/capture_sram.txt \
	    --actual tests/cases/capture_sram_$$name.txt; \
	done

# A capture file of the small chains with one captured bit unknown
.PHONY: check-capture-unknowns-bad

check-capture-unknowns-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(CHECK_BAD) --pass-word "CHECK PASS" --says "1 captured bits unknown without delays, at most 0 allowed" \
	  --log $(CHECKS_DIR)/bad/capture_unknowns.log -- $(PYTHON) checks/capture_compare.py tests/cases/scan_small.v \
	  --expected tests/cases/capture_unknown.txt --unknown-max 0

# The late SRAM is annotated over the layout's typical SDF, so that the bad run
# differs from check-bist-sdf-typ in that one macro only.
check-bist-sdf-bad: $(SDF_DIR)/typ.sdf
	$(need_sim_sdf)
	$(call file_list,$(CHECKS_DIR)/bad/bist_sdf.f,$(LAYOUT_NETLIST) checks/checks_tb.sv)
	@$(CHECK_SDF_RUN) --must-fail --left-out $<.left_out --pass-word "CHECK PASS" --says "BIST fail flag of bank 0" \
	  --log $(CHECKS_DIR)/bad/bist_sdf.log -- $(SIM) $(SIM_TIMING_FLAGS) -f $(CHECKS_DIR)/bad/bist_sdf.f \
	  $(SIM_SDF)checks_tb.dut=$< $(SIM_SDF)checks_tb.dut=tests/cases/bist_sram_late.sdf +check=bist

check-bist-bad: CHECK_MODELS := $(filter-out %/RM_IHPSG13_2P_256x32_c2_bm_bist.v,$(CHECK_MODELS))
check-gates-bad:
	$(call file_list,$(CHECKS_DIR)/bad/gates.f,+define+CHECK_GATES $(filter-out rtl/octans_clock_control.sv,$(CHECK_RTL)) \
	  tests/cases/clock_control_linger_stuck.sv checks/checks_tb.sv)
	@$(CHECK_BAD) --pass-word "CHECK PASS" --says "the run gate passed" --log $(CHECKS_DIR)/bad/gates.log \
	  -- $(SIM) -f $(CHECKS_DIR)/bad/gates.f +check=gates

# The load domain released before the sequencer sees the core domain out of reset
check-reset-order-bad:
	$(call file_list,$(CHECKS_DIR)/bad/reset_order.f,+define+CHECK_RESET_ORDER \
	  $(filter-out rtl/octans_reset_control.sv,$(CHECK_RTL)) tests/cases/reset_control_load_hold_early.sv checks/checks_tb.sv)
	@$(CHECK_BAD) --pass-word "CHECK PASS" --says "the load reset was released early" \
	  --log $(CHECKS_DIR)/bad/reset_order.log -- $(SIM) -f $(CHECKS_DIR)/bad/reset_order.f +check=reset_order

# The load gate held open by its linger, and opened too late for a word
LOAD_CAPTURE_BAD_RTL := $(filter-out rtl/octans_load_capture.sv,$(CHECK_RTL))

check-gates-load-bad:
	$(call file_list,$(CHECKS_DIR)/bad/gates_load_linger.f,+define+CHECK_GATES $(LOAD_CAPTURE_BAD_RTL) \
	  tests/cases/load_capture_linger_stuck.sv checks/checks_tb.sv)
	@$(CHECK_BAD) --pass-word "CHECK PASS" --says "after reset: the load gate passed" \
	  --log $(CHECKS_DIR)/bad/gates_load_linger.log -- $(SIM) -f $(CHECKS_DIR)/bad/gates_load_linger.f +check=gates
	$(call file_list,$(CHECKS_DIR)/bad/gates_load_late.f,+define+CHECK_GATES $(LOAD_CAPTURE_BAD_RTL) \
	  tests/cases/load_capture_enable_late.sv checks/checks_tb.sv)
	@$(CHECK_BAD) --pass-word "CHECK PASS" --says "the load gate held back the edge at" \
	  --log $(CHECKS_DIR)/bad/gates_load_late.log -- $(SIM) -f $(CHECKS_DIR)/bad/gates_load_late.f +check=gates

check-bist-bad:
	$(call file_list,$(CHECKS_DIR)/bad/bist.f,tests/cases/bist_stuck_bit.v $(CHECK_RTL) checks/checks_tb.sv)
	@$(CHECK_BAD) --pass-word "CHECK PASS" --says "BIST fail flag of bank 0" --log $(CHECKS_DIR)/bad/bist.log \
	  -- $(SIM) -f $(CHECKS_DIR)/bad/bist.f +check=bist

check-power-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(CHECK_BAD) --pass-word PASS --says "FAIL idle standard-cell power 32.0% is above 6%" --log $(CHECKS_DIR)/bad/power.log \
	  -- $(PYTHON) checks/power_targets.py tests/cases/power_idle_high --idle-max-pct $(IDLE_MAX_PCT) \
	  --half-max-pct $(HALF_LOAD_MAX_PCT) --least-annotated-pct $(ANNOTATED_MIN_PCT) \
	  --summary $(CHECKS_DIR)/bad/power_summary.txt

check-gating-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(CHECK_BAD) --pass-word PASS --says "FAIL 40.0% is below the 90% target" --log $(CHECKS_DIR)/bad/gating.log \
	  -- $(PYTHON) checks/clock_gating.py tests/cases/gating_low.v --minimum $(GATED_MIN_PCT)
	@$(CHECK_BAD) --pass-word PASS --says "FAIL 20.0% is below the 90% target" --log $(CHECKS_DIR)/bad/gating_tied.log \
	  -- $(PYTHON) checks/clock_gating.py tests/cases/gating_tied.v --minimum $(GATED_MIN_PCT)

check-selects-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(CHECK_BAD) --pass-word PASS --says "FAIL idle: bank2 A_MEN is asserted" --says "FAIL half load: bank6 B_MEN is asserted" \
	  --log $(CHECKS_DIR)/bad/selects.log \
	  -- $(PYTHON) checks/chip_selects.py --netlist tests/cases/selects_bad.v \
	  --idle tests/cases/selects_bad_idle.tsv --half-load tests/cases/selects_bad_half_load.tsv \
	  --half-load-registers tests/cases/half_load.regs.hex
