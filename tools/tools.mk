# Tool commands of the build

SYNTHESIS := gatesyn
PLACE_AND_ROUTE = laypnr -threads $(THREADS) -exit
EQUIVALENCE := eqcheck

# Four-state simulation of the own checks
SIM = poppy sim --threads $(THREADS) --seed 1
SIM_NETLIST_FLAGS := -nospecify

# SDF annotation of the final netlist and the simulator's summaries
# A violation of a timing check only counts in the summary, so the run fails on
# the count. An SDF without a typ field annotates zero delays, so the SDF is
# written with its typ field filled.
SIM_SDF := -sdf typ:
SIM_TIMING_FLAGS := --violations error
SIM_SDF_SUMMARY := cells (?P<cells_applied>\d+)/(?P<cells>\d+) matched.*IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<wires_unresolved>\d+) unresolved.*TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\).*parse errors (?P<errors>\d+)
SIM_TIMING_SUMMARY := timing checks .*: (?P<violations>\d+) violation

# Synthesis by the project's script
SYNTHESIZE = $(SYNTHESIS) tools/synth.tcl

# Synthesis message for a constraint that names nothing
SYNTHESIS_NO_MATCH := SDC-002.*(nothing is named|names nothing)

# Kit libraries at the slow corner, for the equivalence reference
KIT_LIBRARIES = \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

EQUIVALENCE_DIR := $(BUILD)/eqcheck
comma := ,
empty :=
space := $(empty) $(empty)

# Prove the synthesized netlist equal to the RTL
# eqcheck refuses inputs behind a symbolic link or in its working folder, so the
# job runs in the real folder of the build with its inputs one level below.
.PHONY: equivalence
equivalence: synth
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(SYNTHESIS) ref --top octans $(addprefix --lib ,$(KIT_LIBRARIES)) --all-boxes \
	  --findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL)
	cp $(SYNTH_DIR)/octans.v $(EQUIVALENCE_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	sed -e 's|@LIBRARIES@|$(subst $(space),$(comma) ,$(KIT_LIBRARIES))|' tools/eqcheck.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml

# Prove the placed netlist equal to the RTL, with scan held off
# The pads become wires in both designs, so that scan_en held at its port
# reaches the scan flops, and the scan outputs are left out of both, since the
# RTL ties them low and the chains drive them. The proof starts from a reset:
# without one, eqcheck found no relation between the registers of the release
# 1.2 netlist and ended with no answer (exit 2).
LAYOUT_EQUIVALENCE_DIR := $(BUILD)/eqcheck_layout

.PHONY: equivalence-layout
equivalence-layout:
	$(call need_layout,$(FLOW_DIR)/7_detail_place.v,detail_place)
	rm -rf $(LAYOUT_EQUIVALENCE_DIR)
	mkdir -p $(LAYOUT_EQUIVALENCE_DIR)/inputs $(LAYOUT_EQUIVALENCE_DIR)/sources
	$(SYNTHESIS) ref --top octans $(addprefix --lib ,$(KIT_LIBRARIES)) --all-boxes --remove-port scan_out \
	  --findings $(LAYOUT_EQUIVALENCE_DIR)/sources/findings.txt -o $(LAYOUT_EQUIVALENCE_DIR)/sources/reference.v $(RTL)
	$(PYTHON) scripts/bypass_pads.py $(LAYOUT_EQUIVALENCE_DIR)/sources/reference.v \
	  $(LAYOUT_EQUIVALENCE_DIR)/inputs/reference.v --drop 'g_scan[*].u_pad_out'
	$(PYTHON) scripts/bypass_pads.py $(FLOW_DIR)/7_detail_place.v $(LAYOUT_EQUIVALENCE_DIR)/inputs/netlist.v \
	  --drop 'g_scan[*].u_pad_out' --remove-port scan_out
	cp $(LAYOUT_EQUIVALENCE_DIR)/sources/reference.v.boxes $(LAYOUT_EQUIVALENCE_DIR)/inputs/
	cp -r $(SYNTH_DIR)/stages $(LAYOUT_EQUIVALENCE_DIR)/inputs/stages
	sed -e 's|@LIBRARIES@|$(subst $(space),$(comma) ,$(KIT_LIBRARIES))|' tools/eqcheck.yaml > $(LAYOUT_EQUIVALENCE_DIR)/job.yaml
	echo 'constants: {scan_en: 0}' >> $(LAYOUT_EQUIVALENCE_DIR)/job.yaml
	printf 'reset: {rst_n: 0}\nreset_cycles: 4\n' >> $(LAYOUT_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(LAYOUT_EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml

# Installed tools against the versions frozen for the base
# The base is rebuilt only with its own versions, so a build stops here before
# its first stage rather than at the digest after a full rebuild.
TOOL_VERSIONS := tools/versions.txt
TOOL_VERSIONS_CHECK = $(PYTHON) tools/tool_versions.py --program gatesyn=$(SYNTHESIS) \
  --program laypnr=$(firstword $(PLACE_AND_ROUTE)) --program eqcheck=$(EQUIVALENCE) \
  --program poppy=$(firstword $(SIM)) --program openroad=$(LAYOUT_VIEWER) --program klayout=klayout \
  --program klayout-python=$(LAYOUT_PYTHON)

.PHONY: tool-versions tool-versions-bad
tool-versions:
	@$(TOOL_VERSIONS_CHECK) --frozen $(TOOL_VERSIONS)

# Show that the check stops on a changed version, a missing tool, an unparsed
# version line and a tool with no frozen version
# The bad frozen files are copies of the frozen one with one line changed.
TOOL_VERSIONS_BAD_DIR := $(BUILD)/tool_versions_bad
MISSING_TOOL := $(TOOL_VERSIONS_BAD_DIR)/laypnr

tool-versions-bad:
	@mkdir -p $(TOOL_VERSIONS_BAD_DIR)
	sed 's/^gatesyn  *0\.19\.0 /gatesyn         0.20.0 /' $(TOOL_VERSIONS) > $(TOOL_VERSIONS_BAD_DIR)/changed.txt
	grep -v '^klayout ' $(TOOL_VERSIONS) > $(TOOL_VERSIONS_BAD_DIR)/no_klayout.txt
	$(PYTHON) scripts/expect_failure.py \
	  --says "synthesis: FAIL installed version" \
	  --says "of gatesyn differs from the frozen version 0.20.0 (source 058d8684d804) of the base; the base rebuild stops here" \
	  -- $(TOOL_VERSIONS_CHECK) --frozen $(TOOL_VERSIONS_BAD_DIR)/changed.txt
	$(PYTHON) scripts/expect_failure.py \
	  --says "floorplan to routed ECO: FAIL $(MISSING_TOOL) is not installed" \
	  -- $(TOOL_VERSIONS_CHECK) --program laypnr=$(MISSING_TOOL) --frozen $(TOOL_VERSIONS)
	$(PYTHON) scripts/expect_failure.py --says "synthesis: FAIL unparsed version line from echo --version" \
	  -- $(TOOL_VERSIONS_CHECK) --program gatesyn=echo --frozen $(TOOL_VERSIONS)
	$(PYTHON) scripts/expect_failure.py --says "tool versions: FAIL klayout has no frozen version" \
	  -- $(TOOL_VERSIONS_CHECK) --frozen $(TOOL_VERSIONS_BAD_DIR)/no_klayout.txt

# Equivalence of a mutant of the reset control
include tools/load_hold_proof.mk
