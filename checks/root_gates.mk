# Root clock gate enables at scan out

# The four gates of finding G7, and the load clock's root gate of revision B
ROOT_GATES ?= u_core.u_always_on_clock_gate.u_cell u_core.u_host_clock_gate.u_cell \
  u_core.u_run_clock_gate.u_cell u_core.u_bist_unit_clock_gate.u_cell u_core.u_load_clock_gate.u_cell
ROOT_GATES_SEEDS ?= 1 2 3 4 5 6 7 8
ROOT_GATES_ARGS := +check=capture +core_period_ns=40
ROOT_GATES_TEST_MODE := u_pad_test_mode/p2c

.PHONY: check-root-gates check-root-gates-given check-root-gates-bad
own-checks-bad: check-root-gates-bad

# Capture the good netlist and one stuck copy per gate at every seed: $(1) netlist, $(2) chain report, $(3) folder
# Each copy holds its gate's GATE pin at 0 only while test_mode is high, because
# the capture run first clears the SRAMs by BIST in function mode, which needs
# the gates.
define root_gates_captures
	@mkdir -p $(3)/good
	@$(PYTHON) checks/scan_chains.py $(1) --report $(2) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  --args $(3)/chains.args
	$(call file_list,$(3)/good/netlist.f,$(1) checks/checks_tb.sv)
	@for seed in $(ROOT_GATES_SEEDS); do \
	  rm -f $(3)/good/seed_$$seed.txt; \
	  $(CHECK_RUN) --log $(3)/good/seed_$$seed.log --pass-word "CHECK PASS" \
	    -- $(SIM) $(SIM_NETLIST_FLAGS) -f $(3)/good/netlist.f -f $(3)/chains.args $(ROOT_GATES_ARGS) \
	    +capture_seed=$$seed +capture_file=$(3)/good/seed_$$seed.txt || exit 1; \
	done
	@for gate in $(ROOT_GATES); do \
	  echo "checks: $$gate with GATE stuck at 0 in test mode"; \
	  mkdir -p $(3)/$$gate; \
	  $(PYTHON) checks/stick_input.py --netlist $(1) --instance $$gate --pin GATE --value 0 \
	    --while-high $(ROOT_GATES_TEST_MODE) --out $(3)/$$gate/netlist.v || exit 1; \
	  printf '%s\n' +define+FUNCTIONAL $(CHECK_MODELS) $(3)/$$gate/netlist.v checks/checks_tb.sv \
	    > $(3)/$$gate/netlist.f; \
	  for seed in $(ROOT_GATES_SEEDS); do \
	    rm -f $(3)/$$gate/seed_$$seed.txt; \
	    $(CHECK_RUN) --log $(3)/$$gate/seed_$$seed.log --pass-word "CHECK PASS" \
	      -- $(SIM) $(SIM_NETLIST_FLAGS) -f $(3)/$$gate/netlist.f -f $(3)/chains.args $(ROOT_GATES_ARGS) \
	      +capture_seed=$$seed +capture_file=$(3)/$$gate/seed_$$seed.txt || exit 1; \
	  done; \
	done
endef

ROOT_GATES_COMPARE = $(PYTHON) checks/root_gates.py $(1) --folder $(2) $(addprefix --gate ,$(ROOT_GATES)) \
  $(addprefix --seed ,$(ROOT_GATES_SEEDS))

# Show that each stuck copy of the layout netlist gives other bits than the good one, at one seed at least
ROOT_GATES_DIR := $(CHECKS_DIR)/root_gates

check-root-gates: layout-netlist
	$(call need_file,$(CHECKS_DIR)/layout/scan_chains.txt,copy of the scan chain report)
	$(call root_gates_captures,$(LAYOUT_NETLIST),$(CHECKS_DIR)/layout/scan_chains.txt,$(ROOT_GATES_DIR))
	@$(CHECK_RUN) --log $(ROOT_GATES_DIR)/compare.log --pass-word "CHECK PASS" \
	  -- $(call ROOT_GATES_COMPARE,$(LAYOUT_NETLIST),$(ROOT_GATES_DIR))

# Run the same test on the netlist and chain report of another build
# Give SPARE_USED as well for an ECO's layout, whose chains hold a used spare flop.
ROOT_GATES_GIVEN_DIR := $(CHECKS_DIR)/root_gates_given

check-root-gates-given:
	$(call need_file,$(ROOT_GATES_NETLIST),netlist given as ROOT_GATES_NETLIST)
	$(call need_file,$(ROOT_GATES_CHAINS),chain report given as ROOT_GATES_CHAINS)
	@echo "checks: root gates of $(ROOT_GATES_NETLIST)"
	$(call root_gates_captures,$(ROOT_GATES_NETLIST),$(ROOT_GATES_CHAINS),$(ROOT_GATES_GIVEN_DIR))
	@$(CHECK_RUN) --log $(ROOT_GATES_GIVEN_DIR)/compare.log --pass-word "CHECK PASS" \
	  -- $(call ROOT_GATES_COMPARE,$(ROOT_GATES_NETLIST),$(ROOT_GATES_GIVEN_DIR))

# Move the gates' SCE back to the test_mode pad net, where the test must fail on each gate
# test_mode then holds the gates open through the capture, so every stuck copy
# gives the good bits.
ROOT_GATES_BAD_DIR := $(CHECKS_DIR)/bad/root_gates

check-root-gates-bad: layout-netlist
	$(call need_file,$(CHECKS_DIR)/layout/scan_chains.txt,copy of the scan chain report)
	@mkdir -p $(ROOT_GATES_BAD_DIR)
	@$(PYTHON) checks/move_pins.py --netlist $(LAYOUT_NETLIST) $(addprefix --instance ,$(ROOT_GATES)) --pin SCE \
	  --to-net-of $(ROOT_GATES_TEST_MODE) --out $(ROOT_GATES_BAD_DIR)/test_mode.v
	$(call root_gates_captures,$(ROOT_GATES_BAD_DIR)/test_mode.v,$(CHECKS_DIR)/layout/scan_chains.txt,$(ROOT_GATES_BAD_DIR))
	@$(CHECK_BAD) --pass-word "CHECK PASS" --log $(ROOT_GATES_BAD_DIR)/compare.log \
	  $(foreach gate,$(ROOT_GATES),--says "FAIL $(gate) with GATE stuck at 0 gives the good bits at every pattern seed") \
	  -- $(call ROOT_GATES_COMPARE,$(ROOT_GATES_BAD_DIR)/test_mode.v,$(ROOT_GATES_BAD_DIR))
