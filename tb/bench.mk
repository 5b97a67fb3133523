# Testbench build and runs

BENCH_DIR := build/bench
BENCH_TOP := demotion_engine_tb
BENCH_RTL := rtl/de_pkg.sv $(filter-out rtl/de_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.sv))
BENCH_CELLS := $(sort $(wildcard tb/cells/*.sv))
BENCH_FILES := tb/reference_model.sv tb/access_lane.sv tb/axi_read_memory.sv tb/axi_write_memory.sv \
               tb/remap_receiver.sv tb/apb_requester.sv tb/demotion_engine_tb.sv
BENCH_HEADERS := tb/demotion_engine_tests.svh

# design descriptions of the engine and the 16-bank derivative
BENCH_DESIGN := design.json
BENCH16_DESIGN := designs/demotion_engine_16.json

# $(call bench_plusargs,DESCRIPTION): one run per entry of the bench's plusargs; commas separate the plusargs of a run
# the simulator's own closing lines start with a dash and are skipped
bench_plusargs = $(shell python3 -c 'import json; print(" ".join(",".join(w[1:] for w in e.split()) \
                   for e in json.load(open("$(1)"))["bench"]["plusargs"]))')
BENCH_RUNS := $(call bench_plusargs,$(BENCH_DESIGN))

# Each block runs at the period of its description's first clock, as the sign-off runs it, unless BENCH_PERIOD_NS
# gives another (make bench BENCH_PERIOD_NS=0.893). bench-periods and bench-faults run every block at both grades'
# periods, 893 and 800 ps.
bench_period = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')
BENCH_PERIOD_NS ?=
BENCH_GRADE_PERIODS := 0.893 0.800
BENCH_PERIOD := $(or $(BENCH_PERIOD_NS),$(call bench_period,$(BENCH_DESIGN)))

# The bench's defines come from the design description alone (its "defines", then its bench's), as the sign-off passes
# them, so that the engine's name, its bank count and the expected ID are each written once. Each build folder keeps
# the defines it was built with in a stamp, which changes, and so rebuilds the bench, only when they change.
BENCH_DEFINES := $(shell python3 tb/bench_defines.py --design $(BENCH_DESIGN))

# Split functions as the sign-off command does, so that code the split breaks fails here too.
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
               -Wno-INITIALDLY -Wno-ZERODLY --top-module $(BENCH_TOP) -Itb --output-split-cfuncs 1000

# The derivative's bench, in a folder of its own, with every run of its description. Frames from 65,536 up are
# untracked there, which test=regs counts in UNTRACKED_COUNT.
BENCH16_DIR := build/bench-16
BENCH16_RUNS := $(call bench_plusargs,$(BENCH16_DESIGN))
BENCH16_PERIOD := $(or $(BENCH_PERIOD_NS),$(call bench_period,$(BENCH16_DESIGN)))
BENCH16_DEFINES := $(shell python3 tb/bench_defines.py --design $(BENCH16_DESIGN))

.PHONY: bench-defines-force
bench-defines-force:

$(BENCH_DIR)/defines: bench-defines-force
	@python3 tb/bench_defines.py --design $(BENCH_DESIGN) --stamp $@

$(BENCH16_DIR)/defines: bench-defines-force
	@python3 tb/bench_defines.py --design $(BENCH16_DESIGN) --stamp $@

# $(call bench_build,FOLDER,RTL FILES,MORE FLAGS): the bench in FOLDER/obj/bench, its log in FOLDER/build.log
bench_build = mkdir -p $(1); \
	verilator $(BENCH_FLAGS) $(3) -Mdir $(1)/obj -j 4 -o bench $(2) $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_DIR)/defines
	$(call bench_build,$(BENCH_DIR),$(BENCH_RTL),$(BENCH_DEFINES))

$(BENCH16_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH16_DIR)/defines
	$(call bench_build,$(BENCH16_DIR),$(BENCH_RTL),$(BENCH16_DEFINES))

# $(call bench_runs,FOLDER,RUNS,PERIOD): each run at PERIOD ns with its time, figures and the cases of the timed
# tests, its log in FOLDER/at-PERIOD; fails when any run fails, and when no period is given
bench_runs = failed=0; total=0; \
	if [ -z "$(3)" ]; then echo "no clock period for the runs in $(1)"; exit 1; fi; \
	mkdir -p $(1)/at-$(3); \
	for run in $(2); do \
	  args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(1)/at-$(3)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(1)/obj/bench $$args +period_ns=$(3) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(printf "%.1f" $$(echo "$$end - $$start" | bc)); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$run at $(3) ns ($$seconds s)"; \
	  else \
	    echo "FAIL $$run at $(3) ns ($$seconds s), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE\|^CASE' $$log | sed 's/^/  /'; \
	done; \
	echo "$$(echo $(2) | wc -w) runs at $(3) ns in $$total s, $$failed failed"; \
	test $$failed -eq 0

# A track walk over the whole table takes at least 131,072 cycles, far more than a bench run may, so it runs here
# alone on both blocks and is not among the runs of either description. Its last sweep fills all four queues, and
# popping those 1,088 victims brings the run to about 363,000 cycles at 800 ps, so its watchdog is raised from the
# bench's 400,000 cycles.
BENCH_WALK_RUN := test=walk,seed=13,watchdog_cycles=600000

.PHONY: bench bench-16 bench-walk bench-periods
bench: $(BENCH_DIR)/obj/bench
	@$(call bench_runs,$(BENCH_DIR),$(BENCH_RUNS),$(BENCH_PERIOD))

bench-16: $(BENCH16_DIR)/obj/bench
	@$(call bench_runs,$(BENCH16_DIR),$(BENCH16_RUNS),$(BENCH16_PERIOD))

bench-walk: $(BENCH_DIR)/obj/bench $(BENCH16_DIR)/obj/bench
	@status=0; \
	echo "demotion_engine, 32 banks:"; $(call bench_runs,$(BENCH_DIR),$(BENCH_WALK_RUN),$(BENCH_PERIOD)) || status=1; \
	echo "demotion_engine_16, 16 banks:"; $(call bench_runs,$(BENCH16_DIR),$(BENCH_WALK_RUN),$(BENCH16_PERIOD)) || status=1; \
	exit $$status

# the runs of both blocks at both grades' periods, four sets in all
bench-periods: $(BENCH_DIR)/obj/bench $(BENCH16_DIR)/obj/bench
	@status=0; \
	for period in $(BENCH_GRADE_PERIODS); do \
	  echo "demotion_engine, 32 banks, at $$period ns:"; \
	  $(call bench_runs,$(BENCH_DIR),$(BENCH_RUNS),$$period) || status=1; \
	done; \
	for period in $(BENCH_GRADE_PERIODS); do \
	  echo "demotion_engine_16, 16 banks, at $$period ns:"; \
	  $(call bench_runs,$(BENCH16_DIR),$(BENCH16_RUNS),$$period) || status=1; \
	done; \
	exit $$status

# The bench must fail a block whose ID is not the expected one. bench-id-case builds each block expecting another's ID
# (the engine release 1.1's, which it no longer reads, and the derivative the engine's), and passes only when test=regs
# then fails on the ID. It also checks that a bench built without any one of its required defines stops at its build,
# so that no default of the value can stand in the bench.
BENCH_ID_CASE_DIR := build/bench_id_case
BENCH_ID_CASE_WRONG := 32'h44450011
BENCH16_ID_CASE_DIR := build/bench_id_case-16
BENCH16_ID_CASE_WRONG := 32'h44450003
BENCH_ID_CASE_RUN := test=regs,seed=11
BENCH_REQUIRED_DEFINES := EXPECTED_ID BENCH_ENGINE BENCH_NUM_BANKS

$(BENCH_ID_CASE_DIR)/defines: bench-defines-force
	@python3 tb/bench_defines.py --design $(BENCH_DESIGN) --stamp $@ "EXPECTED_ID=$(BENCH_ID_CASE_WRONG)"

$(BENCH16_ID_CASE_DIR)/defines: bench-defines-force
	@python3 tb/bench_defines.py --design $(BENCH16_DESIGN) --stamp $@ "EXPECTED_ID=$(BENCH16_ID_CASE_WRONG)"

$(BENCH_ID_CASE_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_ID_CASE_DIR)/defines
	$(call bench_build,$(BENCH_ID_CASE_DIR),$(BENCH_RTL),$(shell python3 tb/bench_defines.py --design $(BENCH_DESIGN) \
	  "EXPECTED_ID=$(BENCH_ID_CASE_WRONG)"))

$(BENCH16_ID_CASE_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH16_ID_CASE_DIR)/defines
	$(call bench_build,$(BENCH16_ID_CASE_DIR),$(BENCH_RTL),$(shell python3 tb/bench_defines.py --design $(BENCH16_DESIGN) \
	  "EXPECTED_ID=$(BENCH16_ID_CASE_WRONG)"))

# $(call bench_no_define,NAME): passes when the bench, linted with every define of design.json but NAME, stops on NAME
bench_no_define = log=$(BENCH_ID_CASE_DIR)/no_define/$(1).log; \
	if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module $(BENCH_TOP) -Itb \
	     $(shell python3 tb/bench_defines.py --design $(BENCH_DESIGN) $(1)) $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) \
	     > $$log 2>&1; then \
	  echo "the bench builds without $(1), see $$log"; exit 1; \
	fi; \
	grep -q "%Error.*$(1)" $$log || { echo "the bench without $(1) fails for another reason:"; head -20 $$log; exit 1; }; \
	echo "a bench without $(1) stops at its build: $$(grep -m1 "%Error.*$(1)" $$log)"

# $(call bench_wrong_id,FOLDER,WRONG ID AS HEX,PERIOD): passes when test=regs fails on the ID read in FOLDER's bench
bench_wrong_id = if $(call bench_runs,$(1),$(BENCH_ID_CASE_RUN),$(3)); then \
	  echo "the bench passes a block that does not read the expected ID 0x$(2)"; exit 1; \
	fi; \
	log=$(1)/at-$(3)/$$(echo $(BENCH_ID_CASE_RUN) | tr '=,' '-_').log; \
	if grep -q "BENCH FAIL: .* ID: register 0x000 reads 0x[0-9a-f]*, expected 0x$(2)" $$log; then \
	  grep -m1 "BENCH FAIL: .* ID: register 0x000" $$log; \
	  echo "bench fails a wrong ID, as it must"; \
	else \
	  echo "the run failed, but not on the ID; see $$log"; exit 1; \
	fi

.PHONY: bench-id-case
bench-id-case: $(BENCH_ID_CASE_DIR)/obj/bench $(BENCH16_ID_CASE_DIR)/obj/bench
	@mkdir -p $(BENCH_ID_CASE_DIR)/no_define; \
	$(foreach name,$(BENCH_REQUIRED_DEFINES),$(call bench_no_define,$(name)); ) \
	echo "demotion_engine expecting $(BENCH_ID_CASE_WRONG):"; \
	$(call bench_wrong_id,$(BENCH_ID_CASE_DIR),$(subst 32'h,,$(BENCH_ID_CASE_WRONG)),$(BENCH_PERIOD)); \
	echo "demotion_engine_16 expecting $(BENCH16_ID_CASE_WRONG):"; \
	$(call bench_wrong_id,$(BENCH16_ID_CASE_DIR),$(subst 32'h,,$(BENCH16_ID_CASE_WRONG)),$(BENCH16_PERIOD))

# Faults that the bench must catch. Each is a copy of the RTL in build/bench_faults/NAME/rtl with one change made by
# sed; the bench is built against the copy and the run that holds the case must fail with the case's message, or on
# an assertion of the changed file, both at the description's period and at the next release's. The same runs pass
# on the RTL itself (make bench-periods).
BENCH_FAULTS_DIR := build/bench_faults
comma := ,

# $(call bench_fault_case,NAME,FILE,SED EXPRESSION,RUN,PATTERN): passes when RUN fails on the copy with a line that
# matches PATTERN at both periods
bench_fault_case = dir=$(BENCH_FAULTS_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	sed -i '$(3)' $$dir/rtl/$(2); \
	if cmp -s rtl/$(2) $$dir/rtl/$(2); then echo "$(1): the change leaves $(2) as it is"; exit 1; fi; \
	echo "$(1): rtl/$(2) becomes:"; diff rtl/$(2) $$dir/rtl/$(2) | sed 's/^/  /'; \
	$(call bench_build,$$dir,$$dir/rtl/de_pkg.sv $$(ls $$dir/rtl/*.sv | grep -v /de_pkg.sv) $$(ls $$dir/rtl/macros/*.sv),$(BENCH_DEFINES)); \
	for period in $(BENCH_GRADE_PERIODS); do \
	  if $(call bench_runs,$$dir,$(4),$$period); then echo "$(1): $(4) passes on the fault at $$period ns"; exit 1; fi; \
	  log=$$dir/at-$$period/$$(echo $(4) | tr '=,' '-_').log; \
	  if grep -q "$(5)" $$log; then \
	    grep "$(5)" $$log | head -5 | sed 's/^/  /'; echo "$(1): $(4) fails on the fault at $$period ns, as it must"; \
	  else \
	    echo "$(1): $(4) failed at $$period ns, but with no line matching \"$(5)\"; see $$log"; exit 1; \
	  fi; \
	done

# $(call bench_fault,NAME,FILE,SED EXPRESSION,RUN,MESSAGE): RUN must fail with the bench's MESSAGE
bench_fault = $(call bench_fault_case,$(1),$(2),$(3),$(4),BENCH FAIL: .*$(5))

# $(call bench_fault_assertion,NAME,FILE,SED EXPRESSION,RUN): RUN must fail on an assertion of FILE
bench_fault_assertion = $(call bench_fault_case,$(1),$(2),$(3),$(4),%Error: .*$(2):[0-9]*: Assertion failed in)

.PHONY: bench-fault-push-pop bench-fault-release bench-fault-queue-entry bench-fault-state-gate bench-faults \
        bench-fault-filter-clear bench-fault-pass-count bench-fault-init-hit bench-fault-abort-finish \
        bench-fault-take-margin bench-fault-capture-busy bench-fault-wait-request bench-fault-take-phases \
        bench-fault-recopy-lowest bench-fault-commit-lowest bench-fault-delay-free bench-fault-handoff-busy

# A push and a pop of the destination FIFO in one cycle counted as a fall (test=r6, sub-test dest_push_pop).
bench-fault-push-pop:
	@$(call bench_fault,push_pop_fall,copy_control.sv,s/assign dest_fall = start && !dest_write;/assign dest_fall = start;/,test=r6$(comma)seed=9,moved the push from after the pop to before it)

# A release that meets its word's grant in one read-modify-write dropped (test=r4, sub-test release_meets_grant).
bench-fault-release:
	@$(call bench_fault,release_meet_drop,rmw_unit.sv,s/if (taken && unpark) begin/if (taken \&\& unpark \&\& !sweep) begin/,test=r4$(comma)seed=7,released frames taken again)

# The clock-gate enable of hand 3's victim queue entry 7 stuck at 0, so the entry keeps its old word (test=r2,
# sub-test queue_entries). The entries are a generate loop, so the change names the hand and the entry. The
# expression sits in a variable because its parentheses do not pair up.
BENCH_FAULT_QUEUE_ENTRY := s/\(write_pointer == POINTER_W.(entry)\))/\1 \&\& !(HAND == 3 \&\& entry == 7))/
bench-fault-queue-entry:
	@$(call bench_fault,queue_entry_gate,victim_queue.sv,$(BENCH_FAULT_QUEUE_ENTRY),test=r2$(comma)seed=5,queue_entries: hand 3 read back frame 0x[0-9a-f]* from queue position 8 (entry 7))

# The state bank's SRAM clock gate open outside scan shift, so the macro is clocked in idle cycles. No port changes,
# and only the wrapper's assertion shows it (test=workload).
bench-fault-state-gate:
	@$(call bench_fault_assertion,state_gate_open,state_sram.sv,s/\.test_enable (scan_en)/.test_enable (!scan_en)/,test=workload)

# Hand 1's filter clears matched with bit 0 of the word inverted, so each clears the entries of the word beside
# its own, two cycles early or late (test=model_cex, sub-test cex_filter_entries). The expression sits in a
# variable because its parentheses do not pair up.
BENCH_FAULT_FILTER_CLEAR := s/ == sweep_clear_word\[h\]) begin$$/ == (sweep_clear_word[h] ^ (h == 1))) begin/
bench-fault-filter-clear:
	@$(call bench_fault,filter_clear_word,recent_frame_filter.sv,$(BENCH_FAULT_FILTER_CLEAR),test=model_cex$(comma)seed=12,filter offsets: [0-9]* hits at)

# Bit 3 of MAX_PASSES stuck at 1 in the pass count's pulse, so the pass that exhausts a frame counts as one more
# re-copy (test=model_cex, sub-test cex_exhausted_passes).
bench-fault-pass-count:
	@$(call bench_fault,pass_count_limit,copy_control.sv,s/passes\[end_slot\] != max_passes/passes[end_slot] != (max_passes | 8)/,test=model_cex$(comma)seed=12,RECOPY_COUNT after three passes)

# Every write of a lane to the word of a slot under initialization taken as an initialization write, also on words
# already cleared, so that a set wipes the sets before it in its word (test=model_cex, sub-test cex_init_writes; the
# sign-off's control mutant 96 of the derivative).
bench-fault-init-hit:
	@$(call bench_fault,init_hit_cleared,dirty_tracker.sv,s/ \&\& !init_cleared\[grant_word\[3:0\]\];/;/,test=model_cex$(comma)seed=12,cex_init_writes: line [0-9]* of frame 0x[0-9a-f]* written at [0-9]* is not copied again)

# The copy control's abort flag of a slot loaded in every cycle, not only at its pass end, so that a write taken
# while a clean pass end waits for the commit unit turns the frame into an abort (test=r5, sub-test
# commit_behind_aborts; the sign-off's control mutant 102 of the derivative).
bench-fault-abort-finish:
	@$(call bench_fault,abort_finish_live,copy_control.sv,s/^      if (end_valid \&\& end_slot == SLOT_ID_W.(s)) begin$$/      if (1) begin/,test=r5$(comma)seed=8,commit_behind_aborts)

# Each hand's victim queue takes only while two words are free, one more than the rule asks, so a dense sweep takes
# 16 words a hand instead of 17 (test=r2, sub-test queue_fill). The queue never overflows, so no assertion fires.
BENCH_FAULT_TAKE_MARGIN := s/ < HELD_W.(VICTIM_QUEUE_WORDS);/ < VICTIM_QUEUE_WORDS - 1;/
bench-fault-take-margin:
	@$(call bench_fault,take_margin,victim_queue.sv,$(BENCH_FAULT_TAKE_MARGIN),test=r2$(comma)seed=5,queue_fill: VICTIM_COUNT after the sweep with an empty queue)

# A lane's capture register left out of the ingress's busy, so a beat accepted as the fence rises does not hold the
# drain, and the drain can end while the beat is still on its way to the bitmap and the set lane. Only the ingress's
# assertion on the drain's end shows it (test=workload); every other run of the engine passed on it.
BENCH_FAULT_CAPTURE_BUSY := /^ *|| |lane_captured$$/d
bench-fault-capture-busy:
	@$(call bench_fault_assertion,capture_busy_dropped,access_ingress.sv,$(BENCH_FAULT_CAPTURE_BUSY),test=workload)

# A slot's wait that ignores the registered initialization request, so that in the cycle after its start the slot reads
# a timer not yet loaded and a tracker not yet busy, leaves its wait, and loads its first read within the order delay of
# its frame entering the compare (test=workload; the copy control's assertion on the first read).
BENCH_FAULT_WAIT_REQUEST := s/!((init_request || init_busy) \&\& init_owner/!(init_busy \&\& init_owner/
bench-fault-wait-request:
	@$(call bench_fault_case,wait_skips_request,copy_control.sv,$(BENCH_FAULT_WAIT_REQUEST),test=workload,%Error: .*copy_control.sv:[0-9]*: Assertion failed in .*: first read of slot [0-9]* issued within the order delay)

# The take rule of release 3.0 and before: a request takes only while fewer than two takes of its hand are in flight,
# so with empty queues the take bits fall on the first two of every four requests, and banks 2, 3, 6 and 7 of a hand
# (2 and 3 at 16 banks) are never taken (test=r2, sub-test take_word_banks).
BENCH_FAULT_TAKE_PHASES := s/ < HELD_W.(VICTIM_QUEUE_WORDS);/ < VICTIM_QUEUE_WORDS \&\& in_flight < 2;/
bench-fault-take-phases:
	@$(call bench_fault,take_phases,victim_queue.sv,$(BENCH_FAULT_TAKE_PHASES),test=r2$(comma)seed=5,take_word_banks: VICTIM_COUNT [0-9]* after sweep 1)

# The re-copy engine of release 3.0 and before: the lowest-numbered waiting slot is served first, so slots 0 to 2,
# written in every pass, keep slot 3 waiting until one of them has used its passes (test=r3, sub-test
# recopy_turns).
BENCH_FAULT_RECOPY_LOWEST := s/queued\[queued_pointer + /queued[/; s/queued_slot = queued_pointer + /queued_slot = /
bench-fault-recopy-lowest:
	@$(call bench_fault,recopy_lowest,copy_control.sv,$(BENCH_FAULT_RECOPY_LOWEST),test=r3$(comma)seed=6,recopy_turns: slot 3's re-copy burst)

# The commit pick of release 4.0: the lowest-numbered finished slot goes to the commit unit first, so under a slow
# remap_ready the lowest slots take every commit while the frames of higher slots wait (test=r4, sub-test
# commit_turns).
BENCH_FAULT_COMMIT_LOWEST := s/done_ready\[done_pointer + /done_ready[/; s/done_pick = done_pointer + /done_pick = /
bench-fault-commit-lowest:
	@$(call bench_fault,commit_lowest,copy_control.sv,$(BENCH_FAULT_COMMIT_LOWEST),test=r4$(comma)seed=7,commit_turns: frame 0x[0-9a-f]* finished [0-9]* cycles after copy_enable)

# The order-delay count of release 4.0: the copy control's check loads it from ORDER_DELAY while the slot is free, so
# that a write of a lower ORDER_DELAY taken on the edge that ends the start cycle leaves the count at the old value,
# and the slot's first read, legal under the new one, fails the check (test=r5, sub-test order_delay_start).
BENCH_FAULT_DELAY_FREE := s/^      if (init_request \&\& init_owner == SLOT_ID_W.(s)) begin$$/      if (phase[s] == PHASE_FREE) begin/; \
                          s/compare_wait\[s\] <= slot_delay;/compare_wait[s] <= order_delay;/
bench-fault-delay-free:
	@$(call bench_fault_case,delay_count_free,copy_control.sv,$(BENCH_FAULT_DELAY_FREE),test=r5$(comma)seed=8,%Error: .*copy_control.sv:[0-9]*: Assertion failed in .*: first read of slot [0-9]* issued within the order delay)

# The hand-off of 64657df: the copy control loads its hand-off register whenever the register is empty, also while the
# commit unit is busy, so a frame that finishes after a re-copy pass finds its slot passed over and waits behind 8
# commits of other frames (test=r4, sub-test commit_recopy).
BENCH_FAULT_HANDOFF_BUSY := s/assign done_load = |done_ready \&\& !done_valid \&\& commit_idle;/assign done_load = |done_ready \&\& !done_valid;/
bench-fault-handoff-busy:
	@$(call bench_fault,handoff_busy,copy_control.sv,$(BENCH_FAULT_HANDOFF_BUSY),test=r4$(comma)seed=7,commit_recopy: frame 0x[0-9a-f]* finished [0-9]* cycles after copy_enable and was committed [0-9]* cycles later behind [0-9]* commits)

bench-faults: bench-fault-push-pop bench-fault-release bench-fault-queue-entry bench-fault-state-gate \
              bench-fault-filter-clear bench-fault-pass-count bench-fault-init-hit bench-fault-abort-finish \
              bench-fault-take-margin bench-fault-capture-busy bench-fault-wait-request bench-fault-take-phases \
              bench-fault-recopy-lowest bench-fault-commit-lowest bench-fault-delay-free bench-fault-handoff-busy
