# Testbench build and runs

BENCH_DIR := build/bench
BENCH_TOP := demotion_engine_tb
BENCH_PERIOD := 0.893
BENCH_RTL := rtl/de_pkg.sv $(filter-out rtl/de_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.sv))
BENCH_CELLS := $(sort $(wildcard tb/cells/*.sv))
BENCH_FILES := tb/reference_model.sv tb/access_lane.sv tb/axi_read_memory.sv tb/axi_write_memory.sv \
               tb/remap_receiver.sv tb/apb_requester.sv tb/demotion_engine_tb.sv
BENCH_HEADERS := tb/demotion_engine_tests.svh

# one run per entry of design.json's bench plusargs; commas separate the plusargs of a run
# the simulator's own closing lines start with a dash and are skipped
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(",".join(w[1:] for w in e.split()) \
                for e in json.load(open("design.json"))["bench"]["plusargs"]))')

# The bench's defines come from design.json alone (its "defines", then its bench's), as the sign-off passes them, so
# that the expected ID, and any other setting of the bench, is written once. Each build folder keeps the defines it
# was built with in a stamp, which changes, and so rebuilds the bench, only when they change.
BENCH_DEFINES := $(shell python3 tb/bench_defines.py)

# Split functions as the sign-off command does, so that code the split breaks fails here too.
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
               -Wno-INITIALDLY -Wno-ZERODLY --top-module $(BENCH_TOP) -Itb --output-split-cfuncs 1000

# The bench at 16 banks, in a folder of its own, with every run of the bench. Frames from 65,536 up are untracked
# there, which test=regs counts in UNTRACKED_COUNT.
BENCH16_DIR := build/bench-16
BENCH16_RUNS := $(BENCH_RUNS)

.PHONY: bench-defines-force
bench-defines-force:

$(BENCH_DIR)/defines $(BENCH16_DIR)/defines: bench-defines-force
	@python3 tb/bench_defines.py --stamp $@

# $(call bench_build,FOLDER,RTL FILES,MORE FLAGS): the bench in FOLDER/obj/bench, its log in FOLDER/build.log
bench_build = mkdir -p $(1); \
	verilator $(BENCH_FLAGS) $(3) -Mdir $(1)/obj -j 4 -o bench $(2) $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_DIR)/defines
	$(call bench_build,$(BENCH_DIR),$(BENCH_RTL),$(BENCH_DEFINES))

$(BENCH16_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH16_DIR)/defines
	$(call bench_build,$(BENCH16_DIR),$(BENCH_RTL),$(BENCH_DEFINES) -DBENCH_NUM_BANKS=16)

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

# The bench must fail an engine whose ID is not the expected one. bench-id-case builds it expecting release 1.1's ID,
# which the engine no longer reads, and passes only when test=regs then fails on the ID. It also checks that a bench
# built without EXPECTED_ID stops at its build, so that no default of the value can stand in the bench.
BENCH_ID_CASE_DIR := build/bench_id_case
BENCH_ID_CASE_WRONG := 32'h44450011
BENCH_ID_CASE_RUN := test=regs,seed=11

$(BENCH_ID_CASE_DIR)/defines: bench-defines-force
	@python3 tb/bench_defines.py --stamp $@ "EXPECTED_ID=$(BENCH_ID_CASE_WRONG)"

$(BENCH_ID_CASE_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_ID_CASE_DIR)/defines
	$(call bench_build,$(BENCH_ID_CASE_DIR),$(BENCH_RTL),$(shell python3 tb/bench_defines.py "EXPECTED_ID=$(BENCH_ID_CASE_WRONG)"))

.PHONY: bench-id-case
bench-id-case: $(BENCH_ID_CASE_DIR)/obj/bench
	@mkdir -p $(BENCH_ID_CASE_DIR)/no_define; \
	if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Itb $(shell python3 tb/bench_defines.py EXPECTED_ID) tb/reference_model.sv \
	     > $(BENCH_ID_CASE_DIR)/no_define/lint.log 2>&1; then \
	  echo "the bench builds without EXPECTED_ID, see $(BENCH_ID_CASE_DIR)/no_define/lint.log"; exit 1; \
	fi; \
	grep -q "EXPECTED_ID" $(BENCH_ID_CASE_DIR)/no_define/lint.log || \
	  { echo "the bench without EXPECTED_ID fails for another reason:"; cat $(BENCH_ID_CASE_DIR)/no_define/lint.log; exit 1; }; \
	echo "a bench without EXPECTED_ID stops at its build: $$(grep -m1 EXPECTED_ID $(BENCH_ID_CASE_DIR)/no_define/lint.log)"; \
	if $(call bench_runs,$(BENCH_ID_CASE_DIR),$(BENCH_ID_CASE_RUN)); then \
	  echo "the bench passes an engine that does not read the expected ID $(BENCH_ID_CASE_WRONG)"; exit 1; \
	fi; \
	log=$(BENCH_ID_CASE_DIR)/$$(echo $(BENCH_ID_CASE_RUN) | tr '=,' '-_').log; \
	if grep -q "BENCH FAIL: .* ID: register 0x000 reads 0x[0-9a-f]*, expected 0x44450011" $$log; then \
	  grep -m1 "BENCH FAIL: .* ID: register 0x000" $$log; \
	  echo "bench fails a wrong ID, as it must"; \
	else \
	  echo "the run failed, but not on the ID; see $$log"; exit 1; \
	fi

# Faults that the tests of the cases release 1.1 left open must catch. Each is a copy of the RTL in
# build/bench_faults/NAME/rtl with one change made by sed; the bench is built against the copy and the run that holds
# the case must fail with the case's message. The same runs pass on the RTL itself (make bench, make bench-16).
BENCH_FAULTS_DIR := build/bench_faults
comma := ,

# $(call bench_fault,NAME,FILE,SED EXPRESSION,RUN,MESSAGE): passes when RUN fails on the copy with MESSAGE
bench_fault = dir=$(BENCH_FAULTS_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	sed -i '$(3)' $$dir/rtl/$(2); \
	if cmp -s rtl/$(2) $$dir/rtl/$(2); then echo "$(1): the change leaves $(2) as it is"; exit 1; fi; \
	echo "$(1): rtl/$(2) becomes:"; diff rtl/$(2) $$dir/rtl/$(2) | sed 's/^/  /'; \
	$(call bench_build,$$dir,$$dir/rtl/de_pkg.sv $$(ls $$dir/rtl/*.sv | grep -v /de_pkg.sv) $$(ls $$dir/rtl/macros/*.sv),$(BENCH_DEFINES)); \
	if $(call bench_runs,$$dir,$(4)); then echo "$(1): $(4) passes on the fault"; exit 1; fi; \
	log=$$dir/$$(echo $(4) | tr '=,' '-_').log; \
	if grep -q "BENCH FAIL: .*$(5)" $$log; then \
	  grep "BENCH FAIL: .*$(5)" $$log | sed 's/^/  /'; echo "$(1): $(4) fails on the fault, as it must"; \
	else \
	  echo "$(1): $(4) failed, but not with \"$(5)\"; see $$log"; exit 1; \
	fi

# A push and a pop of the destination FIFO in one cycle counted as a fall (test=r6, sub-test dest_push_pop).
.PHONY: bench-fault-push-pop bench-fault-release bench-faults
bench-fault-push-pop:
	@$(call bench_fault,push_pop_fall,copy_control.sv,s/assign dest_fall = start && !dest_write;/assign dest_fall = start;/,test=r6$(comma)seed=9,moved the push from after the pop to before it)

# A release that meets its word's grant in one read-modify-write dropped (test=r4, sub-test release_meets_grant).
bench-fault-release:
	@$(call bench_fault,release_meet_drop,rmw_unit.sv,s/if (taken && unpark) begin/if (taken \&\& unpark \&\& !sweep) begin/,test=r4$(comma)seed=7,released frames taken again)

bench-faults: bench-fault-push-pop bench-fault-release
