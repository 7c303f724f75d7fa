# Reference model, bench cases and Murphi models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
PYTHON ?= python3

# Rules of pipeline.m that are turned off one at a time; each must give a counterexample
MODEL_BROKEN := FORWARD_INTO_S7 S2_BYPASS MEMBERS_ONLY

# Check the broken variants on one thread and without symmetry reduction. A
# breadth-first search on one thread returns the same, shortest counterexample
# every time, with the indexes as issued.
MODEL_BROKEN_OPTIONS := --threads 1 --symmetry-reduction off

.PHONY: model model-test cases cases-check

# Generate, compile and run one verifier: $(1) source, $(2) name, $(3) pass or fail, $(4) rumur options
define run_murphi
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $(2), must $(3)"
	rumur $(4) --output $(MODEL_BUILD)/$(2).c $(1)
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep -h -E "states, .* rules fired" $(MODEL_BUILD)/$(2).log | sed "s/^[[:space:]]*/model: $(2): /"; \
	if [ $$status -eq 124 ]; then echo "model: $(2) FAIL, ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$(3)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$(2).log; then \
	    echo "model: $(2) PASS in $$seconds s"; \
	  else \
	    grep -h -E "failed|undefined|deadlock|rror" $(MODEL_BUILD)/$(2).log | head -5; \
	    echo "model: $(2) FAIL, trace in $(MODEL_BUILD)/$(2).log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $(MODEL_BUILD)/$(2).log; then \
	    grep -h -m1 -E "failed|undefined|deadlock" $(MODEL_BUILD)/$(2).log | sed "s/^[[:space:]]*/model: $(2): /"; \
	    echo "model: $(2) PASS, counterexample in $(MODEL_BUILD)/$(2).log"; \
	  else \
	    echo "model: $(2) FAIL, the broken rule went unnoticed (exit $$status)"; exit 1; \
	  fi; \
	fi
endef

# Switch one rule off in a copy of the model
$(MODEL_BUILD)/pipeline_%.m: $(MODEL_DIR)/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  $* : true;/  $* : false;/' $< > $@
	grep -q '^  $* : false;' $@

model: $(foreach rule,$(MODEL_BROKEN),$(MODEL_BUILD)/pipeline_$(rule).m)
	$(call run_murphi,$(MODEL_DIR)/pipeline.m,pipeline,pass,--threads $(MODEL_THREADS))
	$(call run_murphi,$(MODEL_BUILD)/pipeline_FORWARD_INTO_S7.m,pipeline_FORWARD_INTO_S7,fail,$(MODEL_BROKEN_OPTIONS))
	$(call run_murphi,$(MODEL_BUILD)/pipeline_S2_BYPASS.m,pipeline_S2_BYPASS,fail,$(MODEL_BROKEN_OPTIONS))
	$(call run_murphi,$(MODEL_BUILD)/pipeline_MEMBERS_ONLY.m,pipeline_MEMBERS_ONLY,fail,$(MODEL_BROKEN_OPTIONS))

model-test:
	$(PYTHON) $(MODEL_DIR)/test_model.py

cases:
	$(PYTHON) $(MODEL_DIR)/make_cases.py tests/cases

# Regenerate into the build folder and compare with the stored cases
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) $(MODEL_DIR)/make_cases.py $(MODEL_BUILD)/cases --compare tests/cases
