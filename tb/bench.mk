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

.PHONY: sim sim-build sim-run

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
	  case "$$verdict" in "BENCH PASS") ;; *) verdict="FAIL ($$verdict)"; failed=1 ;; esac; \
	  printf '%-12s %6.2f s  %s\n' $$test $$seconds "$$verdict"; \
	done; \
	printf '%-12s %6.2f s\n' total $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

sim-run: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(TEST) $(if $(filter random_start,$(TEST)),$(BENCH_RANDOM_ARGS))$(if $(filter bist,$(TEST)),'$(BENCH_BIST_ARGS)') +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_DIR)/$(TEST).log
	@test "$$(grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -1)" = "BENCH PASS"
