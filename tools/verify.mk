# Own checks: equivalence, reset, scan shift, layout targets, and the hand-off files in the top

SIM := poppy
VERIFY := $(BUILD)/verify
VERIFY_THREADS := 4

# Inputs of the checks. Given on make's command line, they point the checks at another layout,
# such as an ECO's, with its own RTL files and RTL root.
LAYOUT_DEF ?= $(BUILD)/route.def
EQUIVALENCE_LAYOUT ?= $(LAYOUT_DEF)
EQUIVALENCE_RTL_ROOT ?=
SCAN_LAYOUT ?= $(LAYOUT_DEF)
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
RESET_NETLIST ?= $(BUILD)/synth.v
PIN_ORDER ?= $(BUILD)/views/$(DESIGN).pin_order.txt
MACRO_PLACEMENT ?= $(BUILD)/views/$(DESIGN).macro_placement.tcl
EQUIVALENCE_NETLIST := $(VERIFY)/$(basename $(notdir $(EQUIVALENCE_LAYOUT))).v
SCAN_NETLIST := $(VERIFY)/$(basename $(notdir $(SCAN_LAYOUT))).v

# kit views: slow-corner cells of the three thresholds, macros, and the project's own models
KIT_LIBS := $(foreach vt,LVT SLVT RVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)
SIM_MODELS := rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv \
  $(sort $(wildcard tb/cells/*.sv))

.PHONY: verify verify-cases equivalence equivalence-case reset-x reset-x-case scan-shift scan-shift-case targets targets-case \
  targets-release targets-tables-case

verify: equivalence reset-x scan-shift targets check-integration check-liberty
verify-cases: equivalence-case reset-x-case scan-shift-case targets-case check-integration-case check-liberty-case

# $(call simulate,BENCH,FILE_LIST,LOG,OPTIONS) passes when the simulator ends well and the bench's last line is a pass.
simulate = $(SIM) sim -f $(2) --top $(1)_tb --threads $(VERIFY_THREADS) +define+BLOCK=$(DESIGN) $(4) > $(3) 2>&1; status=$$?; \
  grep "^$(1):" $(3); [ $$status -eq 0 ] && [ "$$(tail -1 $(3))" = "$(1): PASS" ]

# $(call must_fail,CHECK,COMMAND) passes when the command fails.
must_fail = if $(2); then echo "$(1) passed its deliberately bad case"; exit 1; else echo "$(1) fails its deliberately bad case, as it must"; fi

# netlist of a layout, without taps, fill and decap
$(VERIFY)/%.v: $(BUILD)/%.def
	@mkdir -p $(VERIFY)
	@LAYOUT_DEF=$< NETLIST=$@ $(PNR) -threads $(VERIFY_THREADS) -no_splash -exit scripts/write_netlist.tcl > $(VERIFY)/$*.netlist.log 2>&1 \
	  || { tail -5 $(VERIFY)/$*.netlist.log; rm -f $@; exit 1; }

# simulation models of the kit's cells from Liberty; clock gates get none, so the project's own model serves
$(VERIFY)/cells.v: $(KIT_LIBS) tools/verify.mk
	@mkdir -p $(VERIFY)
	@$(SYNTH) models $(addprefix --lib ,$(KIT_LIBS)) -o $@ > $(VERIFY)/cells.log 2>&1 || { cat $(VERIFY)/cells.log; exit 1; }

# Synthesize again with the inner stages, which guide the equivalence checker. The run takes
# the flow's script on 4 cores and must give the flow's netlist, byte for byte.
$(VERIFY)/synth_stages/synth.v: $(BUILD)/synth.v $(SYNTH_SCRIPT)
	@rm -rf $(VERIFY)/synth_stages
	@mkdir -p $(VERIFY)/synth_stages
	@SYNTH_STAGES=$(abspath $(VERIFY))/synth_stages/stages taskset -c 0-$$(( $(VERIFY_THREADS) - 1 )) \
	  $(SYNTH) $(SYNTH_SCRIPT) $(VERIFY)/synth_stages $(DESIGN) $(RTL_FILES) > $(VERIFY)/synth_stages/synth.log 2>&1 \
	  || { tail -5 $(VERIFY)/synth_stages/synth.log; exit 1; }
	@cmp -s $@ $(BUILD)/synth.v && echo "equivalence: stages of a synthesis equal to the flow's" \
	  || echo "equivalence: the stages come from a netlist other than $(BUILD)/synth.v"

# equivalence of the last netlist of the flow with the RTL of the block
EQUIVALENCE := EQUIVALENCE_DESIGN=$(DESIGN) EQUIVALENCE_DESIGN_JSON=$(DESIGN_JSON) tools/equivalence.sh

equivalence: $(EQUIVALENCE_NETLIST) $(VERIFY)/synth_stages/synth.v
	@$(EQUIVALENCE) $(VERIFY)/equivalence $< $(VERIFY)/synth_stages/stages $(EQUIVALENCE_RTL_ROOT)

equivalence-case: $(EQUIVALENCE_NETLIST) $(VERIFY)/synth_stages/synth.v
	@rm -rf $(VERIFY)/equivalence_case
	@mkdir -p $(VERIFY)/equivalence_case
	@cp -r rtl $(VERIFY)/equivalence_case/
	@patch -s -p1 -d $(VERIFY)/equivalence_case < tests/cases/equivalence_status_error.patch
	@$(EQUIVALENCE) $(VERIFY)/equivalence_case/work $< $(VERIFY)/synth_stages/stages $(VERIFY)/equivalence_case; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equivalence fails its deliberately bad case, as it must"; \
	  else echo "equivalence ended with $$status on its deliberately bad case, not with a difference"; exit 1; fi

# control outputs known after reset, on the RTL and a netlist, the synthesized one unless another is given
reset-x: $(RESET_NETLIST) $(VERIFY)/cells.v
	@mkdir -p $(VERIFY)/reset_x
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) tests/reset_x/reset_x_tb.sv > $(VERIFY)/reset_x/rtl.f
	@printf '%s\n' $(VERIFY)/cells.v $(SIM_MODELS) $(RESET_NETLIST) tests/reset_x/reset_x_tb.sv > $(VERIFY)/reset_x/synth.f
	@echo "reset check of the RTL"
	@$(call simulate,reset_x,$(VERIFY)/reset_x/rtl.f,$(VERIFY)/reset_x/rtl.log,)
	@echo "reset check of $(RESET_NETLIST)"
	@$(call simulate,reset_x,$(VERIFY)/reset_x/synth.f,$(VERIFY)/reset_x/synth.log,-nospecify)

reset-x-case:
	@rm -rf $(VERIFY)/reset_x_case
	@mkdir -p $(VERIFY)/reset_x_case
	@cp -r rtl $(VERIFY)/reset_x_case/
	@patch -s -p1 -d $(VERIFY)/reset_x_case < tests/cases/reset_x_arvalid_unreset.patch
	@printf '%s\n' $(addprefix $(VERIFY)/reset_x_case/,$(RTL_FILES)) $(SIM_MODELS) tests/reset_x/reset_x_tb.sv \
	  > $(VERIFY)/reset_x_case/files.f
	@$(call must_fail,reset_x,$(call simulate,reset_x,$(VERIFY)/reset_x_case/files.f,$(VERIFY)/reset_x_case/run.log,))

# shift through every scan chain of the layout's netlist
scan-shift: $(SCAN_NETLIST) $(VERIFY)/cells.v
	@mkdir -p $(VERIFY)/scan_shift
	@test -f $(SCAN_CHAINS) || { echo "scan_shift: FAIL no chain list $(SCAN_CHAINS)"; exit 1; }
	@python3 scripts/scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(VERIFY)/scan_shift/scan_chains.svh
	@printf '%s\n' $(VERIFY)/cells.v $(SIM_MODELS) $(SCAN_NETLIST) tests/scan_shift/scan_shift_tb.sv > $(VERIFY)/scan_shift/files.f
	@$(call simulate,scan_shift,$(VERIFY)/scan_shift/files.f,$(VERIFY)/scan_shift/run.log,-nospecify +incdir+$(VERIFY)/scan_shift)

scan-shift-case: $(SCAN_NETLIST) $(VERIFY)/cells.v
	@rm -rf $(VERIFY)/scan_shift_case
	@mkdir -p $(VERIFY)/scan_shift_case
	@test -f $(SCAN_CHAINS) || { echo "scan_shift: FAIL no chain list $(SCAN_CHAINS)"; exit 1; }
	@sed -f tests/cases/scan_chains_wrong_inversion.sed $(SCAN_CHAINS) > $(VERIFY)/scan_shift_case/scan_chains.txt
	@python3 scripts/scan_chains.py $(VERIFY)/scan_shift_case/scan_chains.txt $(SCAN_NETLIST) \
	  $(VERIFY)/scan_shift_case/scan_chains.svh > $(VERIFY)/scan_shift_case/scan_chains.log
	@printf '%s\n' $(VERIFY)/cells.v $(SIM_MODELS) $(SCAN_NETLIST) tests/scan_shift/scan_shift_tb.sv > $(VERIFY)/scan_shift_case/files.f
	@$(call must_fail,scan_shift,$(call simulate,scan_shift,$(VERIFY)/scan_shift_case/files.f,$(VERIFY)/scan_shift_case/run.log,-nospecify +incdir+$(VERIFY)/scan_shift_case))

# layout targets that sign-off does not measure
$(VERIFY)/clocks/latency.slow.txt: $(BUILD)/route.odb scripts/report_clocks.tcl
	@mkdir -p $(VERIFY)/clocks
	@BUILD_DIR=$(BUILD) CLOCK_REPORTS=$(VERIFY)/clocks THREADS=$(VERIFY_THREADS) \
	  $(PNR) -threads $(VERIFY_THREADS) -no_splash -exit scripts/report_clocks.tcl > $(VERIFY)/clocks.log 2>&1 \
	  || { tail -5 $(VERIFY)/clocks.log; exit 1; }

# Standard-cell power and hold cells come from the power and hold tables that make analysis writes
# for the same layout and its sign-off's workload, so targets-release runs after both.
TARGETS_LEFS := $(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
TARGETS_POWER_TABLE ?= $(ANALYSIS_DIR)/power.txt
TARGETS_HOLD_TABLE ?= $(ANALYSIS_DIR)/hold.txt

# $(call check_targets,MACRO_PLACEMENT[,POWER_TABLE,HOLD_TABLE])
check_targets = python3 scripts/check_targets.py --design $(DESIGN) --def $(LAYOUT_DEF) --lef $(TARGETS_LEFS) \
  --floorplan-script $(FLOORPLAN_SCRIPT) \
  --clock-reports $(VERIFY)/clocks --pin-order $(PIN_ORDER) --macro-placement $(1) \
  $(if $(2),--power-table $(2) --hold-table $(3))

targets: $(LAYOUT_DEF) $(VERIFY)/clocks/latency.slow.txt $(PIN_ORDER) $(MACRO_PLACEMENT)
	@$(call check_targets,$(MACRO_PLACEMENT))

targets-release: $(LAYOUT_DEF) $(VERIFY)/clocks/latency.slow.txt $(PIN_ORDER) $(MACRO_PLACEMENT)
	@$(call check_targets,$(MACRO_PLACEMENT),$(TARGETS_POWER_TABLE),$(TARGETS_HOLD_TABLE))

targets-case: $(LAYOUT_DEF) $(VERIFY)/clocks/latency.slow.txt $(PIN_ORDER)
	@$(call check_targets,$(TARGETS_MACRO_CASE)) > $(VERIFY)/targets_case.log; \
	  grep "FAIL macro placement" $(VERIFY)/targets_case.log || { echo "check_targets passed its deliberately bad case"; exit 1; }; \
	  echo "check_targets fails its deliberately bad case, as it must"

# Both table targets must fail on copies of the tables with their figures just above the targets, and on
# copies with those lines taken out.
targets-tables-case: $(LAYOUT_DEF) $(VERIFY)/clocks/latency.slow.txt $(PIN_ORDER) $(MACRO_PLACEMENT)
	@rm -rf $(VERIFY)/targets_tables_case
	@mkdir -p $(VERIFY)/targets_tables_case
	@for fault in over garbled; do \
	  for table in power hold; do \
	    sed -f tests/cases/targets_tables_$$fault.sed $(ANALYSIS_DIR)/$$table.txt > $(VERIFY)/targets_tables_case/$$table.$$fault.txt \
	      || exit 1; \
	    ! cmp -s $(ANALYSIS_DIR)/$$table.txt $(VERIFY)/targets_tables_case/$$table.$$fault.txt \
	      || { echo "tests/cases/targets_tables_$$fault.sed changed nothing in $$table.txt"; exit 1; }; \
	  done; \
	  folder=$(VERIFY)/targets_tables_case; \
	  $(call check_targets,$(MACRO_PLACEMENT),$$folder/power.$$fault.txt,$$folder/hold.$$fault.txt) > $$folder/$$fault.log; \
	  echo "check_targets on the tables $$fault:"; \
	  grep "FAIL standard-cell power\|FAIL hold cells" $$folder/$$fault.log; \
	done
	@grep -q "$(TARGETS_TABLES_OVER) standard-cell power: 23.201 mW" $(VERIFY)/targets_tables_case/over.log \
	  && grep -q "$(TARGETS_TABLES_OVER) hold cells: 1801 " $(VERIFY)/targets_tables_case/over.log \
	  && grep -q "FAIL standard-cell power: not read: .* 0 lines of standard-cell power" $(VERIFY)/targets_tables_case/garbled.log \
	  && grep -q "FAIL hold cells: not read: .* 0 rows of all causes" $(VERIFY)/targets_tables_case/garbled.log \
	  || { echo "check_targets passed a deliberately bad table, or failed it for another reason"; exit 1; }
	@echo "check_targets fails its deliberately bad tables, as it must"
