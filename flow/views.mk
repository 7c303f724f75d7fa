# Hand-off views of the die

VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func bist shift capture
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
SIGNOFF_REPORT ?= $(BUILD)/signoff-full/report.json

# Extraction and the timing read-back run in the open timer that sign-off uses
OPENROAD_SESSION = openroad -no_splash -no_init -threads $(THREADS) -exit

# One session, its output in a log that is shown on failure
# view_session: log name, environment, tool
define view_session
	@echo "views: $(1)"
	@env VIEWS_DIR=$(VIEWS_DIR) FINAL_DEF=$(FINAL_DEF) $(2) $(3) flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(1).log; echo "views: $(1) failed, see $(VIEWS_DIR)/$(1).log"; exit 1; }

endef

# check_session: log name, environment, folder, tool
define check_session
	@env VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(3) FINAL_DEF=$(FINAL_DEF) $(2) \
	  $(4) flow/views_check.tcl > $(3)/$(1).log 2>&1 \
	  || { tail -20 $(3)/$(1).log; echo "views-check: $(1) failed, see $(3)/$(1).log"; exit 1; }
	@grep '^views-check:' $(3)/$(1).log

endef

.PHONY: views views-check views-check-bad pad-table

# Build every view from the closing layout, the SPEF before the timing models that read it
views:
	$(call need_layout,$(GDS) $(FINAL_DEF),gds)
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)
	cp $(GDS) $(VIEWS_DIR)/octans.gds
	$(call view_session,lef,VIEW=lef,$(PLACE_AND_ROUTE))
	$(call view_session,netlist,VIEW=netlist,$(PLACE_AND_ROUTE))
	$(foreach mode,$(VIEW_MODES),$(call view_session,sdc_$(mode),VIEW=sdc MODE=$(mode),$(PLACE_AND_ROUTE)))
	$(call view_session,spef,VIEW=spef,$(OPENROAD_SESSION))
	$(foreach corner,$(VIEW_CORNERS),$(call view_session,liberty_$(corner),VIEW=liberty CORNER=$(corner),$(PLACE_AND_ROUTE)))
	@ls $(VIEWS_DIR)

# Read each view back and compare it with the layout and with sign-off
# The slack comparison needs the whole sign-off run of the same layout and
# constraints, which make signoff writes; the other checks need only the views.
# The timing read-back runs in OpenROAD, as sign-off's does, because the
# router's timer read 6 ps less setup slack at the slow corner from the same
# netlist, constraints and SPEF.
views-check:
	@test -f $(VIEWS_DIR)/octans.lef || { echo "views-check: no views in $(VIEWS_DIR), run make views first"; exit 1; }
	@test -f $(SIGNOFF_REPORT) || { echo "views-check: no sign-off report $(SIGNOFF_REPORT), run make signoff first"; exit 1; }
	@rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(LAYOUT_PYTHON) scripts/check_views.py gds --gds $(VIEWS_DIR)/octans.gds --def $(FINAL_DEF)
	$(foreach corner,$(VIEW_CORNERS),\
	  $(call check_session,abstract_$(corner),CHECK=abstract CORNER=$(corner),$(VIEWS_CHECK_DIR),$(PLACE_AND_ROUTE)))
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call check_session,timing_$(mode)_$(corner),CHECK=timing MODE=$(mode) CORNER=$(corner),$(VIEWS_CHECK_DIR),$(OPENROAD_SESSION))))
	$(PYTHON) scripts/check_views.py slack --report $(SIGNOFF_REPORT) --def $(FINAL_DEF) \
	  --output $(VIEWS_CHECK_DIR)/slack.txt $(VIEWS_CHECK_DIR)/timing_*.tsv

# See each check fail on a bad input
VIEWS_BAD_DIR := $(VIEWS_DIR)/check_bad

views-check-bad:
	@test -f $(VIEWS_DIR)/octans.lef || { echo "views-check-bad: no views in $(VIEWS_DIR), run make views first"; exit 1; }
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)
	$(PYTHON) scripts/expect_failure.py --says "top cell" -- \
	  $(LAYOUT_PYTHON) scripts/check_views.py gds --gds tests/cases/views_other_top.gds.txt --def $(FINAL_DEF)
	$(PYTHON) scripts/expect_failure.py --says "views-check: FAIL" -- \
	  env VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_BAD_DIR) FINAL_DEF=$(FINAL_DEF) CHECK=abstract CORNER=slow \
	  LIBERTY=tests/cases/views_truncated.lib $(PLACE_AND_ROUTE) flow/views_check.tcl
	$(PYTHON) scripts/expect_failure.py --says "views-check: FAIL" --says "not annotated" -- \
	  env VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_BAD_DIR) CHECK=timing MODE=func CORNER=slow \
	  SPEF=tests/cases/views_partial.spef $(OPENROAD_SESSION) flow/views_check.tcl
	$(PYTHON) scripts/expect_failure.py --says "outside" -- \
	  $(PYTHON) scripts/check_views.py slack --report $(SIGNOFF_REPORT) --def $(FINAL_DEF) \
	  tests/cases/views_slack_off.tsv

# Write the pad table of the routed layout into the integration guide
pad-table:
	$(PYTHON) scripts/pad_table.py --def $(FINAL_DEF) --update doc/integration.rst
