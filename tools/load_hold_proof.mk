# Load hold mutant against the RTL

LOAD_HOLD_MUTANT ?= tests/cases/reset_control_load_hold_early.sv
LOAD_HOLD_PROOF_DIR ?= $(BUILD)/load_hold_proof
LOAD_HOLD_BAD := tests/cases/reset_control_load_hold_unset.sv
LOAD_HOLD_BAD_DIR ?= $(BUILD)/load_hold_proof_bad
LOAD_HOLD_PROOF = env SYNTHESIZE='$(SYNTHESIZE)' SYNTHESIS='$(SYNTHESIS)' EQUIVALENCE='$(EQUIVALENCE)' \
  KIT_LIBRARIES='$(strip $(KIT_LIBRARIES))' SYNTH_SDC='$(SYNTH_SDC)' RTL='$(RTL)' bash tools/load_hold_proof.sh

# Prove a netlist with the mutated reset control equal to the RTL
# The netlist is synthesized with the mutant in place of the reset control and
# checked by the job of make equivalence. Only exit 0 with the EQUIVALENT
# verdict passes, so NOT-EQUIVALENT and no answer both fail.
.PHONY: load-hold-proof load-hold-proof-bad
load-hold-proof:
	$(LOAD_HOLD_PROOF) $(LOAD_HOLD_MUTANT) $(LOAD_HOLD_PROOF_DIR)

# Check that the proof fails on a copy whose load hold is never set
# That copy leaves the load domain out of every soft reset, which changes when
# load_ready rises again.
load-hold-proof-bad:
	$(PYTHON) scripts/expect_failure.py --says "load-hold-proof: FAIL not proved" -- \
	  $(LOAD_HOLD_PROOF) $(LOAD_HOLD_BAD) $(LOAD_HOLD_BAD_DIR)
