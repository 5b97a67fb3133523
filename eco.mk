# Metal-only change of the routed layout

# The change stage flow/eco_metal.tcl starts from the routed database and applies a change file
# (ECO_CHANGE) that gives new logic to spare cells. Without a metal stepping to make, CI runs it with
# the function-neutral change of tests/cases/eco_inverter_pair.tcl, so that the stage and the
# spare-cell check of a changed layout keep working.
ECO := build/eco
ECO_CHANGE ?= tests/cases/eco_inverter_pair.tcl

.PHONY: eco eco-gds eco-picture eco-check-spares eco-check-spares-case eco-case

# time a step into the change's log of step times
eco_timed = start=$$(date +%s); $(2) || { echo "eco $(1) failed, see $(ECO)/$(1).log"; exit 1; }; \
	echo "eco $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/stage_times.txt

# Like the flow's stages, the change stage is redone when the content of its inputs changes.
eco_inputs := $(BUILD)/route.def $(ECO_CHANGE) flow/eco_metal.tcl $(SDC_FILES) $(FLOW_SETUP)

eco: $(ECO)/eco.odb

$(ECO)/eco.stamp: $(BUILD)/route.def FORCE
	@mkdir -p $(ECO)
	@STAMP_EXTRA="$(TOOL_VERSIONS) threads=$(THREADS)" $(STAMP) $@ $(eco_inputs)

$(ECO)/eco.odb $(ECO)/eco.def $(ECO)/eco.timing.txt $(ECO)/eco_registers.txt &: $(ECO)/eco.stamp
	@echo "metal-only change of $(DESIGN) on $(BUILD)/route.odb with $(ECO_CHANGE)"
	@$(call eco_timed,eco,ECO_START=$(BUILD)/route.odb ECO_CHANGE=$(ECO_CHANGE) \
	  $(call pnr_run,$(ECO),eco,flow/eco_metal.tcl))
	@cat $(ECO)/eco.timing.txt

eco-gds: $(ECO)/$(DESIGN).gds

$(ECO)/$(DESIGN).gds: $(ECO)/eco.def scripts/write_gds.py
	@echo "GDS of the changed layout"
	@$(call eco_timed,gds,$(PYTHON_EXE) scripts/write_gds.py --def $(ECO)/eco.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty fake --out $@ > $(ECO)/gds.log 2>&1)

eco-picture: $(ECO)/eco.def
	LAYOUT_DEF=$(ECO)/eco.def LAYOUT_PNG=$(ECO)/eco.png LAYOUT_PNG_KIND=routing QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# spares that the change used, and those still tied
eco-check-spares: $(ECO)/eco.def
	@python3 scripts/check_spares.py --def $(ECO)/eco.def --lef $(LAYOUT_LEFS) --eco

# the check must fail on a used spare whose output drives nothing
eco-check-spares-case: $(ECO)/eco.def
	@sed -f tests/cases/spares_used_open_output.sed $(ECO)/eco.def > $(ECO)/check_spares_case.def
	@if cmp -s $(ECO)/eco.def $(ECO)/check_spares_case.def; then \
	  echo "tests/cases/spares_used_open_output.sed changed nothing"; rm -f $(ECO)/check_spares_case.def; exit 1; fi
	@if python3 scripts/check_spares.py --def $(ECO)/check_spares_case.def --lef $(LAYOUT_LEFS) --eco \
	  > $(ECO)/check_spares_case.log; then \
	  echo "check_spares passed its deliberately bad changed layout"; rm -f $(ECO)/check_spares_case.def; exit 1; \
	else \
	  grep "check_spares: FAIL" $(ECO)/check_spares_case.log; echo "check_spares fails its deliberately bad changed layout, as it must"; \
	fi
	@rm -f $(ECO)/check_spares_case.def

# the change stage with the test change, and the spare-cell check on its result and on a bad copy
eco-case: eco eco-check-spares eco-check-spares-case
