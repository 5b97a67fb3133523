# Protocol models

PROTOCOL_BUILD ?= build/protocol
MODEL_CHECK = PROTOCOL_BUILD=$(PROTOCOL_BUILD) bash protocol/check_model.sh
COUNTEREXAMPLE = MODEL_THREADS=1 $(MODEL_CHECK)
ANY_ERROR = MODEL_ANY_ERROR=1 $(COUNTEREXAMPLE)
COPY_COMMIT = protocol/copy_commit.m
BANK_PIPELINE = protocol/bank_pipeline.m

.PHONY: model model-pass model-counterexamples model-tools

# Run both models with every rule on, then confirm each broken rule fails.
# The runs go one at a time to stay within two threads under make -j.
model:
	$(MAKE) -j1 -f $(firstword $(MAKEFILE_LIST)) model-pass model-counterexamples

model-pass:
	$(MODEL_CHECK) $(COPY_COMMIT) copy_commit pass
	$(MODEL_CHECK) $(BANK_PIPELINE) bank_pipeline pass

# Each run reverts one rule and must fail with the named check
model-counterexamples:
	$(COUNTEREXAMPLE) $(COPY_COMMIT) cex_set_unparks_taken_frame "frame taken while" TAKEN_STATE=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) cex_dirty_set_dropped "lost write" PENDING_SETS=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) cex_recopy_clear_race "lost write" READ_AFTER_CLEAR=false ORDER_CHECKS=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) order_recopy_before_clear "before its dirty bits were cleared" READ_AFTER_CLEAR=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) cex_commit_before_write_response "lost write" PASS_WAITS_FOR_RESPONSES=false ORDER_CHECKS=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) order_remap_before_response "remap before the last write response" PASS_WAITS_FOR_RESPONSES=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) cex_first_read_early "lost write" FIRST_READ_DELAY=false ORDER_CHECKS=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) order_first_read_early "within the order delay" FIRST_READ_DELAY=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) cex_recopy_read_early "lost write" RECOPY_READ_DELAY=false ORDER_CHECKS=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) order_recopy_read_early "within the order delay" RECOPY_READ_DELAY=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) cex_init_clear_wipes_set "lost write" COMPARE_AFTER_INIT=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) cex_fence_skips_pending_set "lost write" FENCE_DRAINS_DIRTY_SETS=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) cex_park_overtaken_by_set "frame taken while" FENCE_DRAINS_STATE_SETS=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) cex_fence_holds_on_dirty "can drain" FENCE_REOPENS_ON_DIRTY=false
	$(COUNTEREXAMPLE) $(COPY_COMMIT) cex_abort_before_responses "slot released with AXI" ABORT_WAITS_FOR_RESPONSES=false
	$(ANY_ERROR) $(COPY_COMMIT) cex_abort_late_response "write response for a slot that expects none" ABORT_WAITS_FOR_RESPONSES=false ORDER_CHECKS=false
	$(COUNTEREXAMPLE) $(BANK_PIPELINE) cex_forward_lost_set "lost set" FORWARDING=false
	$(ANY_ERROR) $(BANK_PIPELINE) cex_forward_lost_sweep "lost sweep update" FORWARDING=false
	$(COUNTEREXAMPLE) $(BANK_PIPELINE) cex_forward_lost_take "park mark on a frame that is not taken" FORWARDING=false ACCESS_SETS=false
	$(ANY_ERROR) $(BANK_PIPELINE) cex_forward_lost_release "abort release on a frame that is not taken" FORWARDING=false ACCESS_SETS=false
	$(COUNTEREXAMPLE) $(BANK_PIPELINE) cex_forward_lost_park "out of grant order" FORWARDING=false ACCESS_SETS=false PARK_AFTER_TAKE=true
	$(COUNTEREXAMPLE) $(BANK_PIPELINE) cex_scoreboard_port_collision "SRAM port read and written" SCOREBOARD=false
	$(COUNTEREXAMPLE) $(BANK_PIPELINE) cex_hand_slip "hand slipped" HAND_ANNOUNCE=false
	$(COUNTEREXAMPLE) $(BANK_PIPELINE) cex_set_lane_starved "set lane starved" LANE_ROUND_ROBIN=false
	$(COUNTEREXAMPLE) $(BANK_PIPELINE) cex_set_sweep_victim "victim flags differ" SET_CANCELS_VICTIM=false

# Install the model checker
model-tools:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
