# Demotion engine build

# Two blocks build from this RTL: the 32-bank engine and the 16-bank derivative. Each has its own
# design description, floorplan, hand-off folder and build folder, and its layout repeats exactly at
# its own thread count. Give DESIGN=demotion_engine_16 to build the derivative.
BLOCKS := demotion_engine demotion_engine_16
DESIGN ?= demotion_engine
ifeq ($(DESIGN),demotion_engine)
DESIGN_JSON := design.json
FLOORPLAN_SCRIPT := flow/floorplan.tcl
HANDOFF := handoff
THREADS := 8
else ifeq ($(DESIGN),demotion_engine_16)
DESIGN_JSON := designs/demotion_engine_16.json
FLOORPLAN_SCRIPT := flow/floorplan_16.tcl
HANDOFF := handoff/demotion_engine_16
THREADS := 4
else
$(error DESIGN must be one of $(BLOCKS))
endif
BUILD := build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export FLOW_DESIGN := $(DESIGN)

include tools/tools.mk
include ci.mk
include tools/verify.mk
include tb/bench.mk
include protocol/model.mk

export FLOW_THREADS = $(THREADS)

STAMP := scripts/content_stamp.sh
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SETUP := flow/setup.tcl $(PNR_HOOKS)

# inputs of each stage, by content
synth_inputs := $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
floorplan_inputs := $(BUILD)/synth.v $(SDC_FILES) $(FLOW_SETUP) $(FLOORPLAN_SCRIPT) flow/floorplan_outline.tcl flow/floorplan_taps.tcl flow/scan_replace.tcl flow/pdn.tcl
place_inputs := $(BUILD)/floorplan.def $(SDC_FILES) $(FLOW_SETUP) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
cts_inputs := $(BUILD)/place.def $(SDC_FILES) $(FLOW_SETUP) flow/cts.tcl flow/scan_reorder.tcl
route_inputs := $(BUILD)/cts.def $(SDC_FILES) $(FLOW_SETUP) flow/route.tcl
recover_inputs := $(BUILD)/routed.def $(SDC_FILES) $(FLOW_SETUP) flow/recover.tcl

.PHONY: all synth floorplan place cts routed route gds views handoff signoff signoff-block layout-views check-floorplan check-floorplan-case \
  check-integration check-integration-case check-liberty check-liberty-case check-spares check-spares-case picture scan-hold \
  early hold-table clean FORCE
.SECONDARY:

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
routed: $(BUILD)/routed.odb
route: $(BUILD)/route.odb

# A stamp is rewritten only when the content of the stage's inputs or the tools change.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(BUILD)
	@STAMP_EXTRA="$(TOOL_VERSIONS) threads=$(THREADS)" $(STAMP) $@ $($*_inputs)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v
$(BUILD)/place.stamp: $(BUILD)/floorplan.def
$(BUILD)/cts.stamp: $(BUILD)/place.def
$(BUILD)/route.stamp: $(BUILD)/cts.def
$(BUILD)/recover.stamp: $(BUILD)/routed.def

# time each stage into the log of stage times
timed = start=$$(date +%s); $(2) || { echo "$(1) failed, see $(BUILD)/$(1).log"; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/stage_times.txt

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@echo "synthesis of $(DESIGN)"
	@$(call timed,synth,$(call synth_run,$(BUILD)))
	@cat $(BUILD)/synth_results.txt

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.stamp
	@echo "floorplan and power grid of $(DESIGN)"
	@$(call timed,floorplan,$(call pnr_run,$(BUILD),floorplan,$(FLOORPLAN_SCRIPT)))

$(BUILD)/place.odb $(BUILD)/place.def &: $(BUILD)/place.stamp
	@echo "placement of $(DESIGN)"
	@$(call timed,place,$(call pnr_run,$(BUILD),place,flow/place.tcl))
	@cat $(BUILD)/place.timing.txt

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.stamp
	@echo "clock tree of $(DESIGN)"
	@$(call timed,cts,$(call pnr_run,$(BUILD),cts,flow/cts.tcl))
	@cat $(BUILD)/cts.timing.txt

# The routing stage writes routed.odb, and the recovery stage after it writes the final route.odb,
# route.def and route.spef, which sign-off and the analysis read.
$(BUILD)/routed.odb $(BUILD)/routed.def &: $(BUILD)/route.stamp
	@echo "routing of $(DESIGN)"
	@$(call timed,route,$(call pnr_run,$(BUILD),route,flow/route.tcl))
	@cat $(BUILD)/routed.timing.txt

$(BUILD)/route.odb $(BUILD)/route.def $(BUILD)/route.spef &: $(BUILD)/recover.stamp
	@echo "power and area recovery of $(DESIGN)"
	@$(call timed,recover,$(call pnr_run,$(BUILD),recover,flow/recover.tcl))
	@cat $(BUILD)/route.timing.txt

# GDS of the routed layout, streamed by KLayout with the platform's layer map
PYTHON_EXE ?= python3
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS := $(BUILD)/$(DESIGN).gds
LAYOUT_LEFS := $(addprefix $(PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeregfile_64x64.lef \
  fakeregfile_128x64.lef)
CELL_GDS := $(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
  asap7sc7p5t_28_R_220121a.gds)

gds: $(GDS)

$(GDS): $(BUILD)/route.def scripts/write_gds.py
	@echo "GDS of $(DESIGN)"
	@$(call timed,gds,$(PYTHON_EXE) scripts/write_gds.py --def $(BUILD)/route.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty fake --out $@ > $(BUILD)/gds.log 2>&1)

# Hand-off views: abstract, netlist, constraints, and timing views and parasitics one corner a session
VIEWS := $(BUILD)/views
CORNERS := slow typical fast
VIEW_FILES := $(GDS) $(addprefix $(VIEWS)/$(DESIGN),.lef .v .sdc .pin_order.txt .macro_placement.tcl) \
  $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).sdc &: $(BUILD)/route.odb $(SDC_FILES) $(FLOW_SETUP) flow/views.tcl
	@mkdir -p $(VIEWS)
	@$(call timed,views,FLOW_VIEWS=common $(call pnr_run,$(BUILD),views,flow/views.tcl))

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/route.odb $(SDC_FILES) $(FLOW_SETUP) flow/views.tcl
	@mkdir -p $(VIEWS)
	@$(call timed,views_$*,FLOW_CORNER=$* $(call pnr_run,$(BUILD),views_$*,flow/views.tcl))

$(VIEWS)/$(DESIGN).pin_order.txt $(VIEWS)/$(DESIGN).macro_placement.tcl &: $(BUILD)/route.odb scripts/handoff_files.tcl
	@mkdir -p $(VIEWS)
	@$(call pnr_script,scripts/handoff_files.tcl,LAYOUT_ODB=$(BUILD)/route.odb PIN_ORDER=$(VIEWS)/$(DESIGN).pin_order.txt \
	  MACRO_PLACEMENT=$(VIEWS)/$(DESIGN).macro_placement.tcl) > $(BUILD)/handoff_files.log 2>&1
	@tail -2 $(BUILD)/handoff_files.log

# The hand-off files that the controller's top builds on are committed under handoff/, and sign-off
# holds each equal to the view just built ([[rebuilt]]). After a layout change, make handoff renews them.
HANDOFF_VIEWS := $(addprefix $(DESIGN),.lef .pin_order.txt .macro_placement.tcl) \
  $(foreach corner,$(CORNERS),$(DESIGN)_$(corner).lib)
HANDOFF_BUILT := $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS))

handoff: $(HANDOFF_BUILT)
	@mkdir -p $(HANDOFF)
	@for view in $(HANDOFF_VIEWS); do cp $(VIEWS)/$$view $(HANDOFF)/$$view; echo "handoff: $(HANDOFF)/$$view"; done

# $(call each_block,TARGETS): the targets of every block, side by side, each line marked with its block
each_block = $(MAKE) --no-print-directory -j$(words $(BLOCKS)) $(foreach block,$(BLOCKS),$(1)@$(block))

# TARGET@BLOCK runs TARGET for one block, in a make of its own
define block_rule
%@$(1): FORCE
	@bash -o pipefail -c '$$(MAKE) --no-print-directory DESIGN=$(1) $$* 2>&1 | sed -u "s/^/$(1): /"'
endef
$(foreach block,$(BLOCKS),$(eval $(call block_rule,$(block))))

# Whole sign-off of both blocks. Their layouts, GDS and hand-off views are built side by side; then
# each block in turn is signed off, with the project's own checks, and the power, area and hold
# tables of the layout with the targets that they hold. From a clean checkout this builds every
# stage first. Each part runs whatever the others give, and any failing fails the target.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS := 8

signoff:
	@$(call each_block,layout-views)
	@status=0; \
	for block in $(BLOCKS); do $(MAKE) --no-print-directory DESIGN=$$block signoff-block || status=1; done; \
	echo "sign-off of $(BLOCKS): $$([ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status

layout-views: $(GDS) $(HANDOFF_BUILT)

signoff-block: $(GDS) $(HANDOFF_BUILT)
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory verify || status=1; \
	$(MAKE) --no-print-directory analysis && $(MAKE) --no-print-directory targets-release targets-tables-case || status=1; \
	echo "own checks and sign-off of $(DESIGN): $$([ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status

# What the own checks take of each block: the engine's place in its hierarchy, the release 2.0 targets
# that only the 32-bank engine has, and the deliberately bad cases that name instances. The derivative's
# standard-cell power and hold cells are reported without a limit, so its tables just above the engine's
# targets must pass. Each floorplan case turns bank 5 to R180 and puts rd_arvalid on the north edge.
ifeq ($(DESIGN),demotion_engine)
ENGINE_PREFIX :=
FLOORPLAN_CASE := tests/cases/floorplan_bad.def
TARGETS_MACRO_CASE := tests/cases/targets_macro_placement_bad.tcl
TARGETS_TABLES_OVER := FAIL
SRAM_CLOCKS_CASE := tests/cases/sram_clocks_enable_garbled.sed
SRAM_CLOCKS_OPTIONS :=
else
ENGINE_PREFIX := u_engine.
FLOORPLAN_CASE := tests/cases/floorplan_16_bad.def
TARGETS_MACRO_CASE := tests/cases/targets_macro_placement_16_bad.tcl
TARGETS_TABLES_OVER := FIGURE
SRAM_CLOCKS_CASE := tests/cases/sram_clocks_enable_garbled_16.sed
SRAM_CLOCKS_OPTIONS := --instance-prefix $(ENGINE_PREFIX) --no-power-goal
endif

# own check of the placed layout against the floorplan targets
check_floorplan = $(call pnr_script,scripts/check_floorplan.tcl,LAYOUT_DEF=$(1) FLOW_DESIGN=$(DESIGN) FLOORPLAN_SCRIPT=$(FLOORPLAN_SCRIPT) \
  DESIGN_DESCRIPTION=$(2))

check-floorplan: $(BUILD)/place.def
	$(call check_floorplan,$(BUILD)/place.def,$(DESIGN_JSON))

# The check must fail on its deliberately bad case, with the faults that the case plants. The case's
# design description has its core clock moved to 700 ps, away from the block's constraints.
PERIOD_CASE := $(BUILD)/design_period_moved.json
CORE_PERIOD_PS := $(shell sed -n 's/^set core_period //p' constraints/$(DESIGN)_period.sdc)
check-floorplan-case:
	@mkdir -p $(BUILD)
	@sed -f tests/cases/design_period_moved.sed $(DESIGN_JSON) > $(PERIOD_CASE)
	@if $(call check_floorplan,$(FLOORPLAN_CASE),$(PERIOD_CASE)) > $(BUILD)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed $(FLOORPLAN_CASE)"; exit 1; \
	else \
	  grep "check_floorplan: FAIL" $(BUILD)/check_floorplan_case.log; \
	  grep -qxF "check_floorplan: FAIL $(ENGINE_PREFIX)u_banks.g_bank\[5\].u_bank.u_sram.u_macro stands in R180" $(BUILD)/check_floorplan_case.log \
	    && grep -qxF "check_floorplan: FAIL pin rd_arvalid lies on the north edge, not west" $(BUILD)/check_floorplan_case.log \
	    && grep -qxF "check_floorplan: FAIL func constraints time clk at $(CORE_PERIOD_PS) ps, the design description at 700 ps" $(BUILD)/check_floorplan_case.log \
	    && grep -qxF "check_floorplan: FAIL shift constraints time clk at $(CORE_PERIOD_PS) ps, the design description at 700 ps" $(BUILD)/check_floorplan_case.log \
	    || { echo "check_floorplan failed $(FLOORPLAN_CASE), but not on its turned bank, moved pin and moved period"; exit 1; }; \
	  echo "check_floorplan fails the bad case, as it must"; \
	fi

# Own check of the committed abstract and pin order in the top's arrangement of four engines. It reads
# the committed files alone, so it runs without a build.
check_integration = $(call pnr_script,scripts/check_integration.tcl,HANDOFF_LEF=$(1) PIN_ORDER=$(HANDOFF)/$(DESIGN).pin_order.txt \
  FLOW_DESIGN=$(DESIGN) FLOORPLAN_SCRIPT=$(FLOORPLAN_SCRIPT))

check-integration:
	@mkdir -p $(BUILD)
	@$(call check_integration,$(HANDOFF)/$(DESIGN).lef) > $(BUILD)/check_integration.log 2>&1; status=$$?; \
	  grep "^check_integration:" $(BUILD)/check_integration.log; \
	  [ $$status -eq 0 ] || tail -3 $(BUILD)/check_integration.log; exit $$status

# $(call integration_case,CASE,FINDING) passes when the check fails on the abstract that the case's sed
# script makes from the committed one, with the finding that the case plants.
integration_case = sed -f tests/cases/integration_$(1).sed $(HANDOFF)/$(DESIGN).lef > $(BUILD)/integration_case/$(1).lef; \
  if cmp -s $(HANDOFF)/$(DESIGN).lef $(BUILD)/integration_case/$(1).lef; then echo "tests/cases/integration_$(1).sed changed nothing"; exit 1; fi; \
  $(call check_integration,$(BUILD)/integration_case/$(1).lef) > $(BUILD)/integration_case/$(1).log 2>&1; status=$$?; \
  grep -F "$(2)" $(BUILD)/integration_case/$(1).log; \
  if [ $$status -eq 0 ] || ! grep -qF "$(2)" $(BUILD)/integration_case/$(1).log; then \
    echo "check_integration did not fail tests/cases/integration_$(1).sed as it must"; exit 1; fi

check-integration-case:
	@mkdir -p $(BUILD)/integration_case
	@$(call integration_case,pin_off_track,FAIL pin u_engine0/acc0_frame[0] lies off the M5 tracks)
	@$(call integration_case,pin_wrong_edge,FAIL pin u_engine0/wr_wvalid lies on the west edge)
	@echo "check_integration fails both deliberately bad cases, as it must"

# Own check of the committed timing models against the routed block's timing, one corner a session
check_liberty = $(call pnr_script,scripts/check_liberty.tcl,BUILD_DIR=$(BUILD) PNR_HOOKS=$(PNR_HOOKS) FLOW_CORNER=$(1) HANDOFF_LIB=$(2))

check-liberty: $(BUILD)/route.odb $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
	@status=0; for corner in $(CORNERS); do \
	  $(call check_liberty,$$corner,$(HANDOFF)/$(DESIGN)_$$corner.lib) > $(BUILD)/check_liberty_$$corner.log 2>&1 \
	    || { status=1; tail -3 $(BUILD)/check_liberty_$$corner.log; }; \
	  grep "^check_liberty:" $(BUILD)/check_liberty_$$corner.log; \
	done; exit $$status

# the check must fail on a slow model with one setup value tampered
check-liberty-case: $(BUILD)/route.odb $(VIEWS)/$(DESIGN)_slow.spef
	@mkdir -p $(BUILD)/liberty_case
	@sed -f tests/cases/liberty_setup_tampered.sed $(HANDOFF)/$(DESIGN)_slow.lib > $(BUILD)/liberty_case/$(DESIGN)_slow.lib
	@! cmp -s $(HANDOFF)/$(DESIGN)_slow.lib $(BUILD)/liberty_case/$(DESIGN)_slow.lib \
	  || { echo "tests/cases/liberty_setup_tampered.sed changed nothing"; exit 1; }
	@$(call check_liberty,slow,$(BUILD)/liberty_case/$(DESIGN)_slow.lib) > $(BUILD)/liberty_case/run.log 2>&1; status=$$?; \
	  grep "check_liberty: FAIL" $(BUILD)/liberty_case/run.log; \
	  if [ $$status -eq 0 ] || ! grep -q "check_liberty: FAIL  acc0_frame\[3\] rise setup to clk" $(BUILD)/liberty_case/run.log; then \
	    echo "check_liberty did not fail tests/cases/liberty_setup_tampered.sed as it must"; exit 1; fi; \
	  echo "check_liberty fails its deliberately bad case, as it must"

picture: $(BUILD)/place.def $(BUILD)/route.def

# own check of the spare cells in the routed layout, and how far they moved after placement
check-spares: $(BUILD)/route.def $(BUILD)/place.def
	@python3 scripts/check_spares.py --def $(BUILD)/route.def --placed $(BUILD)/place.def --lef $(LAYOUT_LEFS)

# the check must fail on a spare input cut from its tie
check-spares-case: $(BUILD)/route.def
	@sed -f tests/cases/spares_floating_input.sed $(BUILD)/route.def > $(BUILD)/check_spares_case.def
	@if python3 scripts/check_spares.py --def $(BUILD)/check_spares_case.def --lef $(LAYOUT_LEFS) > $(BUILD)/check_spares_case.log; then \
	  echo "check_spares passed its deliberately bad case"; rm -f $(BUILD)/check_spares_case.def; exit 1; \
	else \
	  grep "check_spares: FAIL" $(BUILD)/check_spares_case.log; echo "check_spares fails its deliberately bad case, as it must"; \
	fi
	@rm -f $(BUILD)/check_spares_case.def

picture: $(BUILD)/place.def
	LAYOUT_DEF=$(BUILD)/place.def LAYOUT_PNG=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
	LAYOUT_DEF=$(BUILD)/route.def LAYOUT_PNG=$(BUILD)/route.png LAYOUT_PNG_KIND=routing QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# hold buffers on the scan inputs and the clock paths of chain neighbours, after the tree and routed
scan-hold: $(BUILD)/cts.odb $(BUILD)/route.odb scripts/scan_hold.tcl
	@for stage in cts route; do \
	  $(call pnr_script,scripts/scan_hold.tcl,BUILD_DIR=$(BUILD) LAYOUT_STAGE=$$stage) > $(BUILD)/scan_hold_$$stage.log 2>&1 \
	    || { tail -5 $(BUILD)/scan_hold_$$stage.log; exit 1; }; \
	  grep "^scan_hold:" $(BUILD)/scan_hold_$$stage.log; \
	done

# constraints and taps of the placed layout, without routing
early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def -j $(THREADS) --out build/signoff/$(DESIGN).early

clean:
	rm -rf $(BUILD)

# hold buffers of the routed layout by the class of their loads
hold-table: $(BUILD)/route.odb scripts/hold_buffers.tcl
	@$(call pnr_script,scripts/hold_buffers.tcl,BUILD_DIR=$(BUILD) HOLD_TABLE=$(BUILD)/hold_buffers.txt) > $(BUILD)/hold_buffers.log 2>&1 \
	  || { tail -5 $(BUILD)/hold_buffers.log; exit 1; }
	@cat $(BUILD)/hold_buffers.txt

# metal-only change of the layout above
include eco.mk

# where the power and area of the routed layout go
include analysis.mk
