# Power, area, slack and hold analysis of the routed layout

# The analysis reads the routed layout as it stands in $(BUILD) and the outputs of the sign-off
# that judged it. It builds neither, and each script fails when an input is missing.
ANALYSIS_DIR ?= $(BUILD)/analysis
ANALYSIS_SIGNOFF ?= build/signoff/$(DESIGN)
ANALYSIS_LIMITS ?= signoff/$(DESIGN).limits.toml
ANALYSIS_THREADS ?= 4
ANALYSIS_TABLES := power cells slack hold recovery

# $(call analysis_run,SCRIPT,ENVIRONMENT,LOG) runs an own layout script at the analysis thread count
analysis_run = $(subst -threads $(THREADS) ,-threads $(ANALYSIS_THREADS) ,$(call pnr_script,$(1),BUILD_DIR=$(BUILD) \
  ANALYSIS_DIR=$(ANALYSIS_DIR) ANALYSIS_THREADS=$(ANALYSIS_THREADS) PNR_HOOKS=$(PNR_HOOKS) $(2))) > $(3) 2>&1 \
  || { grep -h "FAIL\|Error" $(3) | tail -3; echo "$(1) failed, see $(3)"; exit 1; }
analysis_table = python3 scripts/analysis_tables.py $(1) --analysis $(ANALYSIS_DIR) --build $(BUILD) \
  --signoff $(ANALYSIS_SIGNOFF) --limits $(ANALYSIS_LIMITS) --out $(2)

# $(call sram_clocks,ACTIVITY,OUT) prices each SRAM clock pin and what gating it by its enable frees
SRAM_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeregfile_64x64.lib \
  fakeregfile_128x64.lib)
sram_clocks = python3 scripts/sram_clock_gating.py --activity $(1) --netlist $(BUILD)/synth.v --liberty $(SRAM_LIBERTY) \
  --out $(2) $(SRAM_CLOCKS_OPTIONS)

.PHONY: analysis analysis-case analysis-sram-case

analysis:
	@mkdir -p $(ANALYSIS_DIR)
	@rm -f $(ANALYSIS_DIR)/*.txt $(ANALYSIS_DIR)/*.tsv $(ANALYSIS_DIR)/*.log
	@start=$$(date +%s); \
	$(call analysis_run,scripts/analysis_slack.tcl,,$(ANALYSIS_DIR)/slack.log); \
	grep -h "^analysis_slack:" $(ANALYSIS_DIR)/slack.log | tail -2; \
	$(call analysis_run,scripts/analysis_hold.tcl,,$(ANALYSIS_DIR)/hold.log); \
	grep -h "^analysis_hold:" $(ANALYSIS_DIR)/hold.log | tail -3; \
	$(call analysis_run,scripts/analysis_power.tcl,ACTIVITY=$(ANALYSIS_SIGNOFF)/activity/activity.tcl \
	  RVT_CELLS=$(ANALYSIS_DIR)/rvt_kept.tsv,$(ANALYSIS_DIR)/power.log); \
	grep -h "^analysis_power:" $(ANALYSIS_DIR)/power.log | tail -2; \
	$(call sram_clocks,$(ANALYSIS_SIGNOFF)/activity/activity.tcl,$(ANALYSIS_DIR)/sram_clocks.txt) \
	  > $(ANALYSIS_DIR)/sram_clocks.log 2>&1 || { tail -1 $(ANALYSIS_DIR)/sram_clocks.log; exit 1; }; \
	tail -1 $(ANALYSIS_DIR)/sram_clocks.log; \
	$(call analysis_table,removable,$(ANALYSIS_DIR)/hold_removable.tsv) || exit 1; \
	$(call analysis_run,scripts/analysis_recovery.tcl,REMOVABLE=$(ANALYSIS_DIR)/hold_removable.tsv,$(ANALYSIS_DIR)/recovery.log); \
	grep -h "^analysis_recovery:" $(ANALYSIS_DIR)/recovery.log | tail -1; \
	for table in $(ANALYSIS_TABLES); do \
	  $(call analysis_table,$$table,$(ANALYSIS_DIR)/$$table.txt) || exit 1; \
	done; \
	echo "analysis took $$(( $$(date +%s) - start )) s, tables in $(ANALYSIS_DIR)"

# The power script must fail on the sign-off's activity with one line garbled, and so must the SRAM clock table.
analysis-case: analysis-sram-case
	@mkdir -p $(ANALYSIS_DIR)/case
	@sed -f tests/cases/analysis_activity_garbled.sed $(ANALYSIS_SIGNOFF)/activity/activity.tcl > $(ANALYSIS_DIR)/case/activity.tcl
	@printf 'instance\tmaster\trvt_master\n' > $(ANALYSIS_DIR)/case/rvt_kept.tsv
	@! cmp -s $(ANALYSIS_SIGNOFF)/activity/activity.tcl $(ANALYSIS_DIR)/case/activity.tcl \
	  || { echo "tests/cases/analysis_activity_garbled.sed changed nothing"; exit 1; }
	@if $(subst -threads $(THREADS) ,-threads $(ANALYSIS_THREADS) ,$(call pnr_script,scripts/analysis_power.tcl,BUILD_DIR=$(BUILD) \
	  ANALYSIS_DIR=$(ANALYSIS_DIR)/case ANALYSIS_THREADS=$(ANALYSIS_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  ACTIVITY=$(ANALYSIS_DIR)/case/activity.tcl RVT_CELLS=$(ANALYSIS_DIR)/case/rvt_kept.tsv)) > $(ANALYSIS_DIR)/case/power.log 2>&1; then \
	  echo "analysis_power passed a garbled activity"; exit 1; \
	fi
	@grep "analysis_power: FAIL" $(ANALYSIS_DIR)/case/power.log
	@grep -q "analysis_power: FAIL .*activity.tcl line [0-9]* can't be parsed" $(ANALYSIS_DIR)/case/power.log \
	  || { echo "analysis_power failed, but not on the garbled line"; exit 1; }
	@rm -f $(ANALYSIS_DIR)/case/activity.tcl
	@echo "analysis_power fails its deliberately bad case, as it must"

analysis-sram-case:
	@mkdir -p $(ANALYSIS_DIR)/case
	@sed -f $(SRAM_CLOCKS_CASE) $(ANALYSIS_SIGNOFF)/activity/activity.tcl > $(ANALYSIS_DIR)/case/sram_activity.tcl
	@! cmp -s $(ANALYSIS_SIGNOFF)/activity/activity.tcl $(ANALYSIS_DIR)/case/sram_activity.tcl \
	  || { echo "$(SRAM_CLOCKS_CASE) changed nothing"; exit 1; }
	@if $(call sram_clocks,$(ANALYSIS_DIR)/case/sram_activity.tcl,$(ANALYSIS_DIR)/case/sram_clocks.txt) \
	  > $(ANALYSIS_DIR)/case/sram_clocks.log 2>&1; then \
	  echo "sram_clock_gating passed a garbled activity"; exit 1; \
	fi
	@grep "sram_clock_gating: FAIL" $(ANALYSIS_DIR)/case/sram_clocks.log
	@grep -q "sram_clock_gating: FAIL .*sram_activity.tcl line [0-9]* can't be parsed" $(ANALYSIS_DIR)/case/sram_clocks.log \
	  || { echo "sram_clock_gating failed, but not on the garbled line"; exit 1; }
	@rm -f $(ANALYSIS_DIR)/case/sram_activity.tcl
	@echo "sram_clock_gating fails its deliberately bad case, as it must"

# Setup slack of one stage's layout by endpoint class: flops by unit and each bank's merge, clock
# gate enables, SRAM inputs and the port interfaces, with the worst path of each class, and hold by
# class from the clock tree on. It reads the stage's database as it stands (place, cts,
# global_route, routed or route, the last two on extracted wires) and builds nothing. SLVT_PATHS=1
# also swaps the cells of the global-route paths under +10 ps to SLVT and writes the tables again.
CLASSES_STAGE ?= global_route
CLASSES_DIR ?= $(BUILD)/classes
SLVT_PATHS ?= 0
.PHONY: endpoint-classes endpoint-classes-case

endpoint_classes = $(subst -threads $(THREADS) ,-threads $(ANALYSIS_THREADS) ,$(call pnr_script,scripts/endpoint_classes.tcl, \
  BUILD_DIR=$(BUILD) LAYOUT_STAGE=$(CLASSES_STAGE) CLASSES_DIR=$(1) ANALYSIS_THREADS=$(ANALYSIS_THREADS) SPEF_DIR=$(SPEF_DIR) \
  FLOW_THREADS=$(ANALYSIS_THREADS) PNR_HOOKS=$(PNR_HOOKS) $(2)))

endpoint-classes:
	@mkdir -p $(CLASSES_DIR)
	@$(call endpoint_classes,$(CLASSES_DIR),SLVT_PATHS=$(SLVT_PATHS)) > $(CLASSES_DIR)/$(CLASSES_STAGE).log 2>&1 \
	  || { grep -h "FAIL\|Error" $(CLASSES_DIR)/$(CLASSES_STAGE).log | tail -3; \
	       echo "endpoint_classes failed, see $(CLASSES_DIR)/$(CLASSES_STAGE).log"; exit 1; }
	@grep "^endpoint_classes:" $(CLASSES_DIR)/$(CLASSES_STAGE).log

# The tables must fail on a bank count one above the layout's, whose last merge has no endpoints.
endpoint-classes-case:
	@mkdir -p $(CLASSES_DIR)/case
	@if $(call endpoint_classes,$(CLASSES_DIR)/case,BANKS=33) > $(CLASSES_DIR)/case/run.log 2>&1; then \
	  echo "endpoint_classes passed a layout without bank 32"; exit 1; \
	fi
	@grep "endpoint_classes: FAIL" $(CLASSES_DIR)/case/run.log
	@grep -q "endpoint_classes: FAIL no endpoints of class D: merge, bank 32" $(CLASSES_DIR)/case/run.log \
	  || { echo "endpoint_classes failed, but not on the missing bank"; exit 1; }
	@echo "endpoint_classes fails its deliberately bad case, as it must"

# Hold drift of each class from the global-route layout to the routed one of the same run (the
# routing stage's hold margin), from two runs of endpoint-classes into CLASSES_DIR. SPEF_DIR gives
# the routed layout sign-off's own extraction.
DRIFT_FROM ?= global_route
DRIFT_TO ?= route
.PHONY: class-drift class-drift-case
class-drift:
	@python3 scripts/class_drift.py $(CLASSES_DIR)/classes_$(DRIFT_FROM)_hold.txt $(CLASSES_DIR)/classes_$(DRIFT_TO)_hold.txt \
	  > $(CLASSES_DIR)/drift_hold_$(DRIFT_FROM)_$(DRIFT_TO).txt || { cat $(CLASSES_DIR)/drift_hold_$(DRIFT_FROM)_$(DRIFT_TO).txt; exit 1; }
	@cat $(CLASSES_DIR)/drift_hold_$(DRIFT_FROM)_$(DRIFT_TO).txt

# The drift must fail on a table with a garbled row.
class-drift-case:
	@mkdir -p $(CLASSES_DIR)/case
	@sed -f tests/cases/class_table_garbled.sed $(CLASSES_DIR)/classes_$(DRIFT_TO)_hold.txt > $(CLASSES_DIR)/case/garbled_hold.txt
	@if python3 scripts/class_drift.py $(CLASSES_DIR)/classes_$(DRIFT_FROM)_hold.txt $(CLASSES_DIR)/case/garbled_hold.txt \
	    > $(CLASSES_DIR)/case/drift.log 2>&1; then echo "class_drift passed a garbled table"; exit 1; fi
	@grep "class_drift: FAIL" $(CLASSES_DIR)/case/drift.log
	@grep -q "class_drift: FAIL .*line [0-9]* can't be parsed" $(CLASSES_DIR)/case/drift.log \
	  || { echo "class_drift failed, but not on the garbled row"; exit 1; }
	@echo "class_drift fails its deliberately bad case, as it must"

# Setup and hold slack of each access-lane input and their sum, the window that hold cells can only
# move between the two, on one stage's layout (cts, global_route or route). The bad case asks for
# the placed layout, whose clocks are ideal.
.PHONY: lane-windows lane-windows-case
lane_windows = $(subst -threads $(THREADS) ,-threads $(ANALYSIS_THREADS) ,$(call pnr_script,scripts/lane_windows.tcl, \
  BUILD_DIR=$(BUILD) LAYOUT_STAGE=$(1) WINDOWS_FILE=$(CLASSES_DIR)/lane_windows_$(1).tsv SPEF_DIR=$(SPEF_DIR) \
  FLOW_THREADS=$(ANALYSIS_THREADS) PNR_HOOKS=$(PNR_HOOKS)))
lane-windows:
	@mkdir -p $(CLASSES_DIR)
	@$(call lane_windows,$(CLASSES_STAGE)) > $(CLASSES_DIR)/lane_windows_$(CLASSES_STAGE).log 2>&1 \
	  || { grep -h "FAIL\|Error" $(CLASSES_DIR)/lane_windows_$(CLASSES_STAGE).log | tail -3; exit 1; }
	@grep "^lane_windows:" $(CLASSES_DIR)/lane_windows_$(CLASSES_STAGE).log

lane-windows-case:
	@mkdir -p $(CLASSES_DIR)/case
	@if $(call lane_windows,place) > $(CLASSES_DIR)/case/lane_windows.log 2>&1; then \
	  echo "lane_windows timed the placed layout"; exit 1; fi
	@grep "lane_windows: FAIL" $(CLASSES_DIR)/case/lane_windows.log
	@grep -q "lane_windows: FAIL LAYOUT_STAGE must be cts, global_route or route, not place" $(CLASSES_DIR)/case/lane_windows.log \
	  || { echo "lane_windows failed, but not on the placed layout"; exit 1; }
	@echo "lane_windows fails its deliberately bad case, as it must"
