# Demotion engine build

DESIGN := demotion_engine
BUILD := build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

STAMP := scripts/content_stamp.sh
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SETUP := flow/setup.tcl $(PNR_HOOKS)

# inputs of each stage, by content
synth_inputs := $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
floorplan_inputs := $(BUILD)/synth.v $(SDC_FILES) $(FLOW_SETUP) flow/floorplan.tcl flow/pdn.tcl
place_inputs := $(BUILD)/floorplan.def $(SDC_FILES) $(FLOW_SETUP) flow/place.tcl
cts_inputs := $(BUILD)/place.def $(SDC_FILES) $(FLOW_SETUP) flow/cts.tcl
route_inputs := $(BUILD)/cts.def $(SDC_FILES) $(FLOW_SETUP) flow/route.tcl

.PHONY: all synth floorplan place cts route check-floorplan check-floorplan-case picture early clean FORCE
.SECONDARY:

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb

# A stamp is rewritten only when the content of the stage's inputs or the tools change.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(BUILD)
	@STAMP_EXTRA="$(TOOL_VERSIONS) threads=$(THREADS)" $(STAMP) $@ $($*_inputs)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v
$(BUILD)/place.stamp: $(BUILD)/floorplan.def
$(BUILD)/cts.stamp: $(BUILD)/place.def
$(BUILD)/route.stamp: $(BUILD)/cts.def

# time each stage into the log of stage times
timed = start=$$(date +%s); $(2) || { echo "$(1) failed, see $(BUILD)/$(1).log"; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/stage_times.txt

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@echo "synthesis of $(DESIGN)"
	@$(call timed,synth,$(call synth_run,$(BUILD)))
	@cat $(BUILD)/synth_results.txt

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.stamp
	@echo "floorplan and power grid of $(DESIGN)"
	@$(call timed,floorplan,$(call pnr_run,$(BUILD),floorplan,flow/floorplan.tcl))

$(BUILD)/place.odb $(BUILD)/place.def &: $(BUILD)/place.stamp
	@echo "placement of $(DESIGN)"
	@$(call timed,place,$(call pnr_run,$(BUILD),place,flow/place.tcl))
	@cat $(BUILD)/place.timing.txt

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.stamp
	@echo "clock tree of $(DESIGN)"
	@$(call timed,cts,$(call pnr_run,$(BUILD),cts,flow/cts.tcl))
	@cat $(BUILD)/cts.timing.txt

$(BUILD)/route.odb $(BUILD)/route.def &: $(BUILD)/route.stamp
	@echo "routing of $(DESIGN)"
	@$(call timed,route,$(call pnr_run,$(BUILD),route,flow/route.tcl))
	@cat $(BUILD)/route.timing.txt

# own check of the placed layout against the floorplan targets
check-floorplan: $(BUILD)/place.def
	$(call pnr_script,scripts/check_floorplan.tcl,LAYOUT_DEF=$(BUILD)/place.def)

# the check must fail on its deliberately bad case
check-floorplan-case:
	@if $(call pnr_script,scripts/check_floorplan.tcl,LAYOUT_DEF=tests/cases/floorplan_bad.def) > $(BUILD)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed tests/cases/floorplan_bad.def"; exit 1; \
	else \
	  grep "check_floorplan: FAIL" $(BUILD)/check_floorplan_case.log; echo "check_floorplan fails the bad case, as it must"; \
	fi

picture: $(BUILD)/place.def
	LAYOUT_DEF=$(BUILD)/place.def LAYOUT_PNG=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# constraints and taps of the placed layout, without routing
early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def -j $(THREADS) --out build/signoff/$(DESIGN).early

clean:
	rm -rf $(BUILD)
