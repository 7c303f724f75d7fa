# Top-level testbench runs

PDK_ROOT ?= /opt/pdk
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 8.695
BENCH_CASES ?= tests/cases
BENCH_TESTS ?= workload idle collisions extremes two_jobs halt resets load_port spi bist soft_reset random_start
BENCH_RANDOM_ARGS ?= +verilator+rand+reset+2 +verilator+seed+7
BENCH_BIST_ARGS ?= +membership_fault=g_membership[1]

# Bench models of the kit's cells and both SRAMs
BENCH_MODELS := tb/kit_cells.v tb/bank_sram_model.v tb/membership_sram_model.v
BENCH_RTL := $(wildcard rtl/*.sv)
BENCH_SOURCES := tb/octans_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/octans_tb

BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -CFLAGS -O1 --top-module octans_tb

.PHONY: sim sim-build sim-run sim-eco1 bench-collision-bad bench-load-hold-bad

sim-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj -o octans_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run every test, print its time and verdict, and fail if any run fails
sim: $(BENCH_BINARY)
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  case $$test in random_start) extra='$(BENCH_RANDOM_ARGS)' ;; bist) extra='$(BENCH_BIST_ARGS)' ;; *) extra='' ;; esac; \
	  set -f; $(BENCH_BINARY) +test=$$test $$extra +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v "^- " $(BENCH_DIR)/$$test.log | tail -1); \
	  if grep -q "%Error\|BENCH FAIL" $(BENCH_DIR)/$$test.log; then verdict="$$(grep -m1 "%Error\|BENCH FAIL" $(BENCH_DIR)/$$test.log)"; fi; \
	  case "$$verdict" in "BENCH PASS") ;; *) verdict="FAIL ($$verdict)"; failed=1 ;; esac; \
	  printf '%-12s %6.2f s  %s\n' $$test $$seconds "$$verdict"; \
	done; \
	printf '%-12s %6.2f s\n' total $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

sim-run: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(TEST) $(if $(filter random_start,$(TEST)),$(BENCH_RANDOM_ARGS))$(if $(filter bist,$(TEST)),'$(BENCH_BIST_ARGS)') +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_DIR)/$(TEST).log
	@test "$$(grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -1)" = "BENCH PASS"
	@! grep -q "%Error\|BENCH FAIL" $(BENCH_DIR)/$(TEST).log

# Every test on the patched copy of the ECO 1 level, which make eco1-source writes
BENCH_ECO1_SOURCE ?= build/eco1/source
BENCH_ECO1_DIR ?= $(BENCH_DIR)/eco1

sim-eco1:
	@test -f $(BENCH_ECO1_SOURCE)/tb/octans_tb.sv \
	  || { echo "sim-eco1: FAIL no patched copy in $(BENCH_ECO1_SOURCE), run make eco1-source first"; exit 1; }
	@echo "sim-eco1: bench and RTL from $(BENCH_ECO1_SOURCE)"
	@$(MAKE) --no-print-directory -f tb/bench.mk sim BENCH_DIR=$(BENCH_ECO1_DIR) \
	  BENCH_RTL="$$(ls $(BENCH_ECO1_SOURCE)/rtl/*.sv | tr '\n' ' ')" BENCH_SOURCES=$(BENCH_ECO1_SOURCE)/tb/octans_tb.sv \
	  BENCH_MODELS="$(addprefix $(BENCH_ECO1_SOURCE)/,$(BENCH_MODELS))"

# Bank SRAM collision check on a bad lane
# The lane copy keeps port A of bank 7 selected during the S2/S8 bypass, so the
# collisions run must stop on the bank model's collision error in that bank.
# The build leaves the RTL assertions out, as sign-off's mutant runs do,
# because the bank wrapper's own assertion would otherwise stop the run first.
PYTHON ?= python3
BENCH_BAD_DIR := $(BENCH_DIR)/collision_bad
BENCH_BAD_BINARY := $(BENCH_BAD_DIR)/obj/octans_tb
BENCH_BAD_RTL := $(filter-out rtl/octans_lane.sv,$(BENCH_RTL)) tests/cases/lane_bypass_read.sv

$(BENCH_BAD_BINARY): $(BENCH_MODELS) $(BENCH_BAD_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BAD_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) --no-assert --Mdir $(BENCH_BAD_DIR)/obj -o octans_tb \
	  $(BENCH_MODELS) $(BENCH_BAD_RTL) $(BENCH_SOURCES) > $(BENCH_BAD_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BAD_DIR)/build.log; exit 1; }

bench-collision-bad: $(BENCH_BAD_BINARY)
	$(PYTHON) scripts/expect_failure.py --says "bank SRAM collision in octans_tb.dut.u_core.g_bank[7].u_bank_ram.u_macro" \
	  -- $(BENCH_BAD_BINARY) +test=collisions +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BAD_DIR)/collisions.log 2>&1 \
	  || { tail -20 $(BENCH_BAD_DIR)/collisions.log; exit 1; }
	@tail -3 $(BENCH_BAD_DIR)/collisions.log

# Soft reset sequence check on a bad reset control
# The copy clears the load hold on the first core edge of the release step, two
# core edges early, so load_ready rises one load_clk cycle early in every soft
# reset of the soft_reset run.
BENCH_HOLD_DIR := $(BENCH_DIR)/load_hold_bad
BENCH_HOLD_BINARY := $(BENCH_HOLD_DIR)/obj/octans_tb
BENCH_HOLD_RTL := $(filter-out rtl/octans_reset_control.sv,$(BENCH_RTL)) tests/cases/reset_control_load_hold_early.sv

$(BENCH_HOLD_BINARY): $(BENCH_MODELS) $(BENCH_HOLD_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_HOLD_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_HOLD_DIR)/obj -o octans_tb \
	  $(BENCH_MODELS) $(BENCH_HOLD_RTL) $(BENCH_SOURCES) > $(BENCH_HOLD_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_HOLD_DIR)/build.log; exit 1; }

bench-load-hold-bad: $(BENCH_HOLD_BINARY)
	$(PYTHON) scripts/expect_failure.py \
	  --says "load_ready low for 300.0 ns, under the 16 load_clk cycles of the sequence" \
	  -- sh -c '$(BENCH_HOLD_BINARY) +test=soft_reset +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_HOLD_DIR)/soft_reset.log 2>&1; grep -m 2 FAIL $(BENCH_HOLD_DIR)/soft_reset.log; \
	  test "$$(grep -v "^- " $(BENCH_HOLD_DIR)/soft_reset.log | tail -1)" = "BENCH PASS"'
