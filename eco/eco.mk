# ECO 1 on the base layout of release 1.3

ECO1 := eco/eco1
ECO1_DIR := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/octans.v
ECO1_PATCHES := $(ECO1)/rtl.patch $(ECO1)/bench.patch

.PHONY: eco1-source eco1-synth

# Copy the RTL and the bench, apply the ECO's patches and name the copy in a design file
eco1-source:
	@mkdir -p $(ECO1_DIR) $(FLOW_DIR)
	@$(STAMP) --name eco1_source --key $(ECO1_DIR)/source.key \
	  --inputs rtl tb design.json $(ECO1_PATCHES) scripts/eco_source.py \
	  --outputs $(ECO1_SOURCE)/design.json --log $(ECO1_DIR)/source.log \
	  -- $(PYTHON) scripts/eco_source.py --design design.json --output $(ECO1_SOURCE) \
	  --copy rtl tb $(addprefix --patch ,$(ECO1_PATCHES))

# Synthesize the patched RTL with the base's script, for the equivalence proof of the ECO
eco1-synth: eco1-source
	@mkdir -p $(ECO1_SYNTH_DIR) $(FLOW_DIR)
	@$(STAMP) --name eco1_synth --key $(ECO1_SYNTH_DIR)/synth.key \
	  --inputs tools/synth.tcl $(ECO1_DIR)/source.key $(SDC_FILES) --outputs $(ECO1_NETLIST) \
	  --log $(ECO1_SYNTH_DIR)/synth.log \
	  -- sh -c '$(SYNTHESIZE) $(ECO1_SYNTH_DIR) $(SYNTH_SDC) $(ECO1_SOURCE)/rtl/*.sv'

# Layout of ECO 1 on the routed base
# The start must equal the base of release 1.3 by its committed digest, and the
# ECO's own GDS must keep the base's cells and front-end layers, since the metal
# masks of release 1.4 go onto wafers made with the base masks of release 1.3.
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_DEF := $(ECO1_FLOW)/final.def
ECO1_GDS := $(ECO1_FLOW)/octans.gds
ECO1_LAYOUT_INPUTS := $(ECO1)/layout.tcl flow/common.tcl flow/settings.tcl flow/parasitics.tcl

.PHONY: eco1-start eco1-layout eco1-gds eco1-digest-check eco1-checks signoff-eco1

eco1-start: gds
	@echo "eco1: comparing the rebuilt start with the base digest of release 1.3"
	@$(MAKE) --no-print-directory base-digest-check \
	  || { echo "eco1: FAIL the rebuilt start differs from the base of release 1.3; the ECO stops here"; exit 1; }

# The layout step writes the chain report of its own layout, with the new
# register in its chain.
ECO1_BASE := $(FLOW_DIR)/11_eco.key $(FLOW_DIR)/scan_chains.txt
ECO1_BASE_ENV := BASE_DB=$(FLOW_DIR)/11_eco.odb BASE_CHAINS=$(FLOW_DIR)/scan_chains.txt

eco1-layout: eco1-start
	@mkdir -p $(ECO1_FLOW)
	@$(STAMP) --name eco1_layout --key $(ECO1_FLOW)/11_eco.key \
	  --inputs $(ECO1_LAYOUT_INPUTS) $(ECO1_BASE) \
	  --outputs $(ECO1_FLOW)/11_eco.odb $(ECO1_DEF) $(ECO1_FLOW)/scan_chains.txt --log $(ECO1_FLOW)/eco1.log \
	  -- env $(ECO1_BASE_ENV) ECO_DIR=$(ECO1_FLOW) $(PLACE_AND_ROUTE) $(ECO1)/layout.tcl

# Stream, seal and fill the ECO's layout with the base's scripts
eco1-gds: eco1-layout
	@$(STAMP) --name eco1_gds_merge --key $(ECO1_FLOW)/gds_merge.key \
	  --inputs flow/gds.py $(ECO1_FLOW)/11_eco.key --outputs $(ECO1_FLOW)/octans_unfilled.gds \
	  --log $(ECO1_FLOW)/gds_merge.log \
	  -- $(LAYOUT_PYTHON) flow/gds.py --def $(ECO1_DEF) --lef $(LAYOUT_LEF) --gds $(LAYOUT_GDS) \
	  --map $(PLATFORM_DIR)/sg13g2.map --top octans --output $(ECO1_FLOW)/octans_unfilled.gds
	@$(STAMP) --name eco1_seal_ring --key $(ECO1_FLOW)/seal_ring.key \
	  --inputs flow/seal_ring.sh $(ECO1_FLOW)/gds_merge.key --outputs $(ECO1_FLOW)/octans_sealed.gds \
	  --log $(ECO1_FLOW)/seal_ring.log \
	  -- sh flow/seal_ring.sh $(ECO1_DEF) $(ECO1_FLOW)/octans_unfilled.gds $(ECO1_FLOW)/octans_sealed.gds
	@$(STAMP) --name eco1_fill --key $(ECO1_FLOW)/fill.key \
	  --inputs flow/fill.py $(ECO1_FLOW)/seal_ring.key --outputs $(ECO1_GDS) --log $(ECO1_FLOW)/fill.log \
	  -- $(LAYOUT_PYTHON) flow/fill.py --input $(ECO1_FLOW)/octans_sealed.gds --def $(ECO1_DEF) --output $(ECO1_GDS)
	@$(MAKE) --no-print-directory eco1-digest-check

eco1-digest-check:
	@$(MAKE) --no-print-directory base-digest-check BASE_DEF=$(ECO1_DEF) BASE_GDS=$(ECO1_GDS) \
	  BASE_DIGEST=$(ECO1_FLOW)/base.digest \
	  || { echo "eco1: FAIL the ECO's cells or front-end layers differ from the base of release 1.3"; exit 1; }

# Sign-off of the ECO level, and the own checks on its layout
# The checks run in a make of their own whose build folder is the ECO's, with
# the patched RTL.
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1_DIR) SIGNOFF_CONFIG=signoff/octans_eco1.toml \
  CHECK_RTL="$(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv))" SPARE_USED=$(ECO1_FLOW)/used_spares.txt
ECO1_LAYOUT_CHECKS := own-checks check-utilization-routed check-keepout check-spares worst-paths \
  check-eco-register check-eco-register-bad

signoff-eco1: eco1-gds eco1-synth
	$(SIGNOFF) run signoff/octans_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO1_DIR)/signoff-full

eco1-checks:
	@status=0; for check in $(ECO1_LAYOUT_CHECKS); do $(ECO1_MAKE) $$check || status=1; done; \
	  for check in $(ECO1_BAD_CASES); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "eco1-checks: an own check failed"; fi; exit $$status

# The ECO without its scan stitch
# The layout script leaves the register off the chains with ECO_STITCH=0, in a
# folder of its own. This reads the base's database without comparing it with
# the digest again, since the layout is not shipped.
ECO1_UNSTITCHED := $(ECO1_DIR)/unstitched
ECO1_UNSTITCHED_FLOW := $(ECO1_UNSTITCHED)/flow
ECO1_BAD_CASES := eco1-scan-bad eco1-connections

.PHONY: eco1-unstitched eco1-scan-bad eco1-connections

eco1-unstitched:
	@mkdir -p $(ECO1_UNSTITCHED_FLOW)
	@$(STAMP) --name eco1_unstitched --key $(ECO1_UNSTITCHED_FLOW)/11_eco.key \
	  --inputs $(ECO1_LAYOUT_INPUTS) $(ECO1_BASE) \
	  --outputs $(ECO1_UNSTITCHED_FLOW)/final.def $(ECO1_UNSTITCHED_FLOW)/scan_chains.txt \
	  --log $(ECO1_UNSTITCHED_FLOW)/eco1.log \
	  -- env $(ECO1_BASE_ENV) ECO_DIR=$(ECO1_UNSTITCHED_FLOW) ECO_STITCH=0 $(PLACE_AND_ROUTE) $(ECO1)/layout.tcl

# Show the ECO's chain check fail on the used spare flop that no chain holds
eco1-scan-bad: eco1-unstitched
	@$(MAKE) --no-print-directory BUILD=$(ECO1_UNSTITCHED) layout-netlist
	@flop=$$(grep '_flop$$' $(ECO1_UNSTITCHED_FLOW)/used_spares.txt) && test -n "$$flop" \
	  || { echo "eco1-scan-bad: FAIL no used spare flop in $(ECO1_UNSTITCHED_FLOW)/used_spares.txt"; exit 1; }; \
	  $(PYTHON) scripts/expect_failure.py --says "used spare flop $$flop is on no chain" \
	  -- $(PYTHON) checks/scan_chains.py $(ECO1_UNSTITCHED)/checks/layout/octans.v \
	  --report $(ECO1_UNSTITCHED)/checks/layout/scan_chains.txt --used $(ECO1_UNSTITCHED_FLOW)/used_spares.txt \
	  --args $(ECO1_UNSTITCHED)/checks/scan_bad.args

# Compare the ECO without its stitch with release 1.4, pin by pin
# connections_1_4.txt was written by connections.py from the routed layout of
# the release 1.4 record run.
eco1-connections: eco1-unstitched
	$(PYTHON) $(ECO1)/connections.py --def $(ECO1_UNSTITCHED_FLOW)/final.def \
	  --used $(ECO1_UNSTITCHED_FLOW)/used_spares.txt --rerouted $(ECO1_UNSTITCHED_FLOW)/rerouted_nets.txt \
	  --compare $(ECO1)/connections_1_4.txt

# Picture of the ECO register's scan stitch in the routed layout
ECO1_STITCH_INPUTS := $(ECO1_DEF) $(ECO1_FLOW)/used_spares.txt $(ECO1_FLOW)/rerouted_nets.txt \
  $(ECO1_FLOW)/scan_chains.txt

.PHONY: eco1-stitch-picture

eco1-stitch-picture:
	$(call need_layout,$(ECO1_STITCH_INPUTS),eco1-layout)
	$(LAYOUT_PYTHON) scripts/stitch_picture.py --def $(ECO1_DEF) --lef $(LAYOUT_LEF) \
	  --used $(ECO1_FLOW)/used_spares.txt --rerouted $(ECO1_FLOW)/rerouted_nets.txt \
	  --chains $(ECO1_FLOW)/scan_chains.txt --output $(ECO1_DIR)/stitch.png

# Setup and hold of the ECO register's scan hops in shift and capture, with sign-off's parasitics
ECO1_HOPS_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
ECO1_SIGNOFF_SPEF ?= $(ECO1_DIR)/signoff-full/parasitics

.PHONY: eco1-hops-report

eco1-hops-report:
	$(call need_layout,$(ECO1_DEF) $(ECO1_FLOW)/used_spares.txt $(ECO1_FLOW)/scan_chains.txt,eco1-layout)
	@register=$$(grep '_flop$$' $(ECO1_FLOW)/used_spares.txt) && test -n "$$register" \
	  || { echo "eco1-hops-report: FAIL no used spare flop"; exit 1; }; \
	  rm -f $(ECO1_DIR)/hops.tsv; \
	  for mode in shift capture; do for entry in $(ECO1_HOPS_CORNERS); do corner=$${entry%%:*}; \
	    MODE=$$mode CORNER=$$corner LAYOUT_DEF=$(ECO1_DEF) SPEF=$(ECO1_SIGNOFF_SPEF)/$${entry##*:}.spef \
	    REGISTER=$$register CHAINS=$(ECO1_FLOW)/scan_chains.txt REPORT=$(ECO1_DIR)/hops_$$mode.$$corner.tsv \
	    $(PLACE_AND_ROUTE) flow/eco_hops.tcl > $(ECO1_DIR)/hops_$$mode.$$corner.log 2>&1 \
	    || { tail -5 $(ECO1_DIR)/hops_$$mode.$$corner.log; exit 1; }; \
	    cat $(ECO1_DIR)/hops_$$mode.$$corner.tsv >> $(ECO1_DIR)/hops.tsv; \
	  done; done
	@printf 'mode\tcorner\tendpoint\tsetup_ns\thold_ns\n'; cat $(ECO1_DIR)/hops.tsv
