# Testbench build and runs

BENCH_DIR := build/bench
BENCH_TOP := demotion_engine_tb
BENCH_PERIOD := 0.893
BENCH_RTL := rtl/de_pkg.sv $(filter-out rtl/de_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.sv))
BENCH_CELLS := tb/cells/ICGx1_ASAP7_75t_L.sv
BENCH_FILES := tb/reference_model.sv tb/access_lane.sv tb/axi_read_memory.sv tb/axi_write_memory.sv \
               tb/remap_receiver.sv tb/apb_requester.sv tb/demotion_engine_tb.sv
BENCH_HEADERS := tb/demotion_engine_tests.svh

# one run per entry; commas separate the plusargs of a run
# the simulator's own closing lines start with a dash and are skipped
BENCH_RUNS := test=workload test=sweep_sets,seed=2 test=state,seed=3 test=r1,seed=4 test=r2,seed=5 test=r3,seed=6 \
              test=r4,seed=7 test=r5,seed=8 test=r6,seed=9 test=resets,seed=10 test=regs,seed=11 test=model_cex,seed=12

# Split functions as the sign-off command does, so that code the split breaks fails here too.
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
               -Wno-INITIALDLY -Wno-ZERODLY --top-module $(BENCH_TOP) -Itb --output-split-cfuncs 1000

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) $(BENCH_HEADERS)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -j 4 -o bench $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# The bench at 16 banks, in a folder of its own, with every run of the bench. Frames from 65,536 up are untracked
# there, which test=regs counts in UNTRACKED_COUNT.
BENCH16_DIR := build/bench-16
BENCH16_RUNS := $(BENCH_RUNS)

$(BENCH16_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) $(BENCH_HEADERS)
	mkdir -p $(BENCH16_DIR)
	verilator $(BENCH_FLAGS) -DBENCH_NUM_BANKS=16 -Mdir $(BENCH16_DIR)/obj -j 4 -o bench $(BENCH_RTL) $(BENCH_CELLS) \
	  $(BENCH_FILES) > $(BENCH16_DIR)/build.log 2>&1 || (tail -40 $(BENCH16_DIR)/build.log; exit 1)

# $(call bench_runs,FOLDER,RUNS): each run with its time and figures; fails when any run fails
bench_runs = failed=0; \
	for run in $(2); do \
	  args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(1)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(1)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(printf "%.1f" $$(echo "$$end - $$start" | bc)); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$run ($$seconds s)"; \
	  else \
	    echo "FAIL $$run ($$seconds s), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/  /'; \
	done; \
	test $$failed -eq 0

# A track walk over the whole table takes at least 131,072 cycles, far more than a bench run may, so it runs here
# alone at both bank counts and is not among the runs of design.json.
BENCH_WALK_RUN := test=walk,seed=13

.PHONY: bench bench-16 bench-walk
bench: $(BENCH_DIR)/obj/bench
	@$(call bench_runs,$(BENCH_DIR),$(BENCH_RUNS))

bench-16: $(BENCH16_DIR)/obj/bench
	@$(call bench_runs,$(BENCH16_DIR),$(BENCH16_RUNS))

bench-walk: $(BENCH_DIR)/obj/bench $(BENCH16_DIR)/obj/bench
	@status=0; \
	echo "32 banks:"; $(call bench_runs,$(BENCH_DIR),$(BENCH_WALK_RUN)) || status=1; \
	echo "16 banks:"; $(call bench_runs,$(BENCH16_DIR),$(BENCH_WALK_RUN)) || status=1; \
	exit $$status
