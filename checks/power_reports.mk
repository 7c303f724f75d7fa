# Power and IR-drop reports of the three workloads

POWER_REPORTS_DIR := $(BUILD)/power_reports
POWER_IR_DIR := $(POWER_REPORTS_DIR)/ir
POWER_FEED := $(POWER_IR_DIR)/feed
SIGNOFF_CONFIG ?= signoff/octans.toml

# Targets of the specification
IR_SCALE := 1.25
IR_MAX_PCT := 2

# Targets of revision B, beside the specification's
REVISION_B_IDLE_MAX_PCT := 3.5
REVISION_B_HALF_LOAD_MAX_PCT := 58.6

POWER_REPORTS_RUN = $(PYTHON) checks/power_reports.py --netlist $(1) --half-load-registers tests/cases/half_load.regs.hex \
  --idle-max-pct $(IDLE_MAX_PCT) --half-max-pct $(HALF_LOAD_MAX_PCT) --ir-max-pct $(IR_MAX_PCT) --ir-scale $(IR_SCALE)

# Solve both rails of one workload: $(1) workload, $(2) scale of its power, $(3) name of the run
define power_ir
	@echo "power reports: IR drop of $(3)"
	@IR_STEM=$(POWER_IR_DIR)/$(3) IR_SCALE=$(2) IR_DEF=$(LAYOUT_COPY) IR_SOURCES=$(POWER_FEED) \
	  IR_INSTANCES=$(CHECKS_DIR)/power/$(1).power.instances.tsv \
	  $(PLACE_AND_ROUTE) checks/power_ir.tcl > $(POWER_IR_DIR)/$(3).ir.log 2>&1 \
	  || { tail -20 $(POWER_IR_DIR)/$(3).ir.log; echo "power reports: FAIL IR run of $(3)"; exit 1; }

endef

.PHONY: power-reports power-reports-bad check-power-revision-b

# Idle and half-load power against revision B's targets, from the layout's own power run
check-power-revision-b: power-activity
	@$(PYTHON) checks/power_targets.py $(CHECKS_DIR)/power --idle-max-pct $(REVISION_B_IDLE_MAX_PCT) \
	  --half-max-pct $(REVISION_B_HALF_LOAD_MAX_PCT) --least-annotated-pct $(ANNOTATED_MIN_PCT) \
	  --summary $(CHECKS_DIR)/power/summary_revision_b.txt

power-reports: power-activity
	@rm -rf $(POWER_REPORTS_DIR)
	@mkdir -p $(POWER_IR_DIR)
	@$(PYTHON) checks/power_reports.py --sources $(POWER_FEED) --config $(SIGNOFF_CONFIG)
	$(foreach workload,workload half_load idle,$(call power_ir,$(workload),1.0,$(workload)))
	$(call power_ir,workload,$(IR_SCALE),workload_scaled)
	@$(call POWER_REPORTS_RUN,$(LAYOUT_NETLIST)) --folder $(CHECKS_DIR)/power --ir-folder $(POWER_IR_DIR) \
	  --out $(POWER_REPORTS_DIR)

# A full load whose IR run took a grid of one feed point and whose idle run kept a bank selected
power-reports-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(CHECK_BAD) --pass-word PASS --says "FAIL chip selects asserted at idle" \
	  --says "FAIL VDD drop at 1.25 times full-load power" --log $(CHECKS_DIR)/bad/power_reports.log \
	  -- $(call POWER_REPORTS_RUN,tests/cases/selects_bad.v) --folder tests/cases/power_reports_bad \
	  --ir-folder tests/cases/power_reports_bad --out $(CHECKS_DIR)/bad/power_reports
	@$(CHECK_BAD) --pass-word PASS --says "FAIL idle standard-cell power 32.0% is above 3.5%" \
	  --log $(CHECKS_DIR)/bad/power_revision_b.log -- $(PYTHON) checks/power_targets.py tests/cases/power_idle_high \
	  --idle-max-pct $(REVISION_B_IDLE_MAX_PCT) --half-max-pct $(REVISION_B_HALF_LOAD_MAX_PCT) \
	  --least-annotated-pct $(ANNOTATED_MIN_PCT) --summary $(CHECKS_DIR)/bad/power_summary_revision_b.txt
