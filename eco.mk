# Release 1.1, a metal-only ECO on the layout of release 1.0

# patched sources and ECO layout
ECO := build/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CHANGE := eco/release_1_1_spares.tcl
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_SOURCE)/design.json)

.PHONY: eco-patch eco-source eco-synth eco-bench eco-bench-16 eco-bench-walk eco eco-views eco-gds eco-netlist eco-picture \
  eco-handoff eco-verify eco-equivalence eco-reset-x eco-scan-shift eco-check-spares eco-check-spares-case \
  eco-check-liberty check-release-1-0 release-1-0-sums

# time an ECO step into the ECO's log of step times
eco_timed = start=$$(date +%s); $(2) || { echo "eco $(1) failed, see $(ECO)/$(1).log"; exit 1; }; \
	echo "eco $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/stage_times.txt

# Write the patch of release 1.1 from the branch that holds its sources. The patch's first line
# names this target, and patch skips it.
ECO_BRANCH ?= eco-src

eco-patch:
	@{ echo "Release 1.1 changes to the RTL and bench of release 1.0, written by make eco-patch as"; \
	  echo "git diff main $(ECO_BRANCH) -- rtl tb design.json"; \
	  git diff main $(ECO_BRANCH) -- rtl tb design.json; } > eco/release_1_1.patch
	@echo "eco-patch: wrote eco/release_1_1.patch from $(ECO_BRANCH)"

# Copy rtl/, tb/ and design.json, apply eco/*.patch in name order, and rewrite the copy's
# design.json with scripts/relocate_design.py so that its paths point into the copy.
eco_source_inputs := $(shell find rtl tb -type f | LC_ALL=C sort) design.json $(ECO_PATCHES) scripts/relocate_design.py

eco-source: $(ECO_SOURCE)/design.json

$(ECO)/source.stamp: FORCE
	@mkdir -p $(ECO)
	@$(STAMP) $@ $(eco_source_inputs)

# A hunk that needs fuzz or an offset was made on other sources than these, so it fails too.
$(ECO_SOURCE)/design.json: $(ECO)/source.stamp
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCE) < $$patch \
	    > $(ECO)/patch.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -q -E "\(offset -?[0-9]+ lines?\)|with fuzz|FAILED|Reversed" $(ECO)/patch.log; then \
	    cat $(ECO)/patch.log; echo "eco-source: FAIL $$patch does not apply cleanly to rtl/, tb/ and design.json"; \
	    rm -f $@; exit 1; \
	  fi; \
	  grep -c "^patching file" $(ECO)/patch.log | sed "s|^|eco-source: |; s|$$| files patched|"; \
	done
	@python3 scripts/relocate_design.py $(ECO_SOURCE) || { rm -f $@; exit 1; }

# Synthesis of the patched RTL with the flow's own script and settings. Its netlist is the one
# that the ECO's sign-off compares the ECO layout with.
eco-synth: $(ECO)/synth.v

$(ECO)/synth.stamp: $(ECO_SOURCE)/design.json FORCE
	@STAMP_EXTRA="$(TOOL_VERSIONS) threads=$(THREADS)" $(STAMP) $@ $(ECO_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)

$(ECO)/synth.v: $(ECO)/synth.stamp
	@echo "synthesis of the patched RTL of $(DESIGN)"
	@$(call eco_timed,synth,$(call synth_run,$(ECO),$(ECO_RTL_FILES)))
	@cat $(ECO)/synth_results.txt

# patched testbench, built and run in the copy
eco-bench: $(ECO_SOURCE)/design.json
	@$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench

# patched testbench at 16 banks, every run of the bench
eco-bench-16: $(ECO_SOURCE)/design.json
	@$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench-16

# The long walk runs only if the patched bench defines it, and says so when it does not.
eco-bench-walk: $(ECO_SOURCE)/design.json
	@if grep -q -E "^bench-walk *:" $(ECO_SOURCE)/tb/bench.mk; then \
	  $(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench-walk; \
	else \
	  echo "eco-bench-walk: the patched tb/bench.mk has no bench-walk target, so no walk ran"; \
	fi

# ECO stage: flow/eco_metal.tcl on the routed database of release 1.0, with the spare-cell
# change file. Like the flow's stages, it starts from the content of the DEF before it. It also
# names the RTL register that each spare flop holds.
eco_inputs := $(BUILD)/route.def $(ECO_CHANGE) flow/eco_metal.tcl $(SDC_FILES) $(FLOW_SETUP)

eco: $(ECO)/eco.odb

$(ECO)/eco.stamp: $(BUILD)/route.def FORCE
	@mkdir -p $(ECO)
	@STAMP_EXTRA="$(TOOL_VERSIONS) threads=$(THREADS)" $(STAMP) $@ $(eco_inputs)

$(ECO)/eco.odb $(ECO)/eco.def $(ECO)/eco.timing.txt $(ECO)/eco_registers.txt &: $(ECO)/eco.stamp
	@echo "metal-only ECO of $(DESIGN) on $(BUILD)/route.odb with $(ECO_CHANGE)"
	@$(call eco_timed,eco,ECO_START=$(BUILD)/route.odb ECO_CHANGE=$(ECO_CHANGE) \
	  $(call pnr_run,$(ECO),eco,flow/eco_metal.tcl))
	@cat $(ECO)/eco.timing.txt

# flow/views.tcl and the own checks of the routed layout read route.odb of their build folder
$(ECO)/route.odb: $(ECO)/eco.odb
	@ln -sfn eco.odb $@

# Hand-off views of the ECO layout, written by the flow's scripts. The timing models are renewed
# by make eco-handoff, which their second line names.
ECO_VIEWS := $(ECO)/views
ECO_GDS := $(ECO)/$(DESIGN).gds
ECO_VIEW_FILES := $(ECO_GDS) $(addprefix $(ECO_VIEWS)/$(DESIGN),.lef .v .sdc .pin_order.txt .macro_placement.tcl) \
  $(foreach corner,$(CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(corner).lib $(ECO_VIEWS)/$(DESIGN)_$(corner).spef)
ECO_HANDOFF := $(HANDOFF)/release_1_1
ECO_HANDOFF_LIBS := $(foreach corner,$(CORNERS),$(DESIGN)_$(corner).lib)

eco-views: $(ECO_VIEW_FILES)
eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO)/eco.def scripts/write_gds.py
	@echo "GDS of the ECO layout"
	@$(call eco_timed,gds,$(PYTHON_EXE) scripts/write_gds.py --def $(ECO)/eco.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty fake --out $@ > $(ECO)/gds.log 2>&1)

$(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN).sdc &: $(ECO)/route.odb $(SDC_FILES) \
  $(FLOW_SETUP) flow/views.tcl
	@mkdir -p $(ECO_VIEWS)
	@$(call eco_timed,views,FLOW_VIEWS=common $(call pnr_run,$(ECO),views,flow/views.tcl))

$(ECO_VIEWS)/$(DESIGN)_%.lib $(ECO_VIEWS)/$(DESIGN)_%.spef: $(ECO)/route.odb $(SDC_FILES) $(FLOW_SETUP) flow/views.tcl
	@mkdir -p $(ECO_VIEWS)
	@$(call eco_timed,views_$*,FLOW_CORNER=$* $(call pnr_run,$(ECO),views_$*,flow/views.tcl))
	@sed -i '2s/make handoff/make eco-handoff/' $(ECO_VIEWS)/$(DESIGN)_$*.lib

$(ECO_VIEWS)/$(DESIGN).pin_order.txt $(ECO_VIEWS)/$(DESIGN).macro_placement.tcl &: $(ECO)/route.odb scripts/handoff_files.tcl
	@mkdir -p $(ECO_VIEWS)
	@$(call pnr_script,scripts/handoff_files.tcl,LAYOUT_ODB=$(ECO)/eco.odb PIN_ORDER=$(ECO_VIEWS)/$(DESIGN).pin_order.txt \
	  MACRO_PLACEMENT=$(ECO_VIEWS)/$(DESIGN).macro_placement.tcl) > $(ECO)/handoff_files.log 2>&1
	@tail -2 $(ECO)/handoff_files.log

# The ECO keeps the abstract, pin order and macro placement of release 1.0 in handoff/, which its
# sign-off holds equal to the ECO's views. Its timing models are committed in handoff/release_1_1/.
eco-handoff: $(addprefix $(ECO_VIEWS)/,$(ECO_HANDOFF_LIBS))
	@mkdir -p $(ECO_HANDOFF)
	@for view in $(ECO_HANDOFF_LIBS); do cp $(ECO_VIEWS)/$$view $(ECO_HANDOFF)/$$view; echo "eco-handoff: $(ECO_HANDOFF)/$$view"; done

eco-picture: $(ECO)/eco.def
	LAYOUT_DEF=$(ECO)/eco.def LAYOUT_PNG=$(ECO)/eco.png LAYOUT_PNG_KIND=routing QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# Run the own checks of tools/verify.mk on the ECO layout, pointed at it by their variables. The
# spare flops stay on their chains, so the chain file of release 1.0 holds for the ECO.
eco_verify = $(MAKE) --no-print-directory -f tools/tools.mk -f tools/verify.mk DESIGN=$(DESIGN) BUILD=$(ECO) \
  RTL_FILES="$(ECO_RTL_FILES)" LAYOUT_DEF=$(ECO)/eco.def EQUIVALENCE_RTL_ROOT=$(ECO_SOURCE) \
  RESET_NETLIST=$(ECO)/verify/eco.v SCAN_CHAINS=$(BUILD)/scan_chains.txt SIM_MODELS="$(addprefix $(ECO_SOURCE)/,$(SIM_MODELS))"

eco-verify: eco-equivalence eco-reset-x eco-scan-shift eco-check-spares eco-check-liberty

eco-netlist: $(ECO)/verify/eco.v

$(ECO)/verify/eco.v: $(ECO)/eco.def $(ECO_SOURCE)/design.json
	@$(eco_verify) $@

# Equivalence of the ECO layout with the patched RTL, in two steps: the checker proves the patched
# synthesis equal to the patched RTL, and the sign-off's equivalence proves the ECO layout equal to
# that synthesis. On the ECO layout itself the checker stayed undecided, even with every register
# paired by name (runs/017).
eco-equivalence: $(ECO)/eco.def $(ECO)/synth.v $(ECO_SOURCE)/design.json
	@$(eco_verify) EQUIVALENCE_NETLIST=$(ECO)/synth.v equivalence
	signoff run $(ECO_SIGNOFF_CONFIG) --only equiv -j $(THREADS) --out build/signoff/$(DESIGN)_eco.equiv

# control outputs known after reset, on the patched RTL and the ECO layout's netlist
eco-reset-x: $(ECO)/eco.def $(ECO_SOURCE)/design.json
	@$(eco_verify) reset-x

eco-scan-shift: $(ECO)/eco.def $(ECO_SOURCE)/design.json
	@$(eco_verify) scan-shift

# spares that the ECO used, and those still tied
eco-check-spares: $(ECO)/eco.def
	@python3 scripts/check_spares.py --def $(ECO)/eco.def --lef $(LAYOUT_LEFS) --eco

# the check must fail on a used spare whose output drives nothing
eco-check-spares-case: $(ECO)/eco.def
	@sed -f tests/cases/spares_used_open_output.sed $(ECO)/eco.def > $(ECO)/check_spares_case.def
	@if cmp -s $(ECO)/eco.def $(ECO)/check_spares_case.def; then \
	  echo "tests/cases/spares_used_open_output.sed changed nothing"; rm -f $(ECO)/check_spares_case.def; exit 1; fi
	@if python3 scripts/check_spares.py --def $(ECO)/check_spares_case.def --lef $(LAYOUT_LEFS) --eco \
	  > $(ECO)/check_spares_case.log; then \
	  echo "check_spares passed its deliberately bad ECO case"; rm -f $(ECO)/check_spares_case.def; exit 1; \
	else \
	  grep "check_spares: FAIL" $(ECO)/check_spares_case.log; echo "check_spares fails its deliberately bad ECO case, as it must"; \
	fi
	@rm -f $(ECO)/check_spares_case.def

# committed timing models of release 1.1 against the ECO layout's timing, one corner a session
eco-check-liberty: $(ECO)/route.odb $(foreach corner,$(CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(corner).spef)
	@status=0; for corner in $(CORNERS); do \
	  $(call pnr_script,scripts/check_liberty.tcl,BUILD_DIR=$(ECO) PNR_HOOKS=$(PNR_HOOKS) FLOW_CORNER=$$corner \
	    HANDOFF_LIB=$(ECO_HANDOFF)/$(DESIGN)_$$corner.lib) > $(ECO)/check_liberty_$$corner.log 2>&1 \
	    || { status=1; tail -3 $(ECO)/check_liberty_$$corner.log; }; \
	  grep "^check_liberty:" $(ECO)/check_liberty_$$corner.log; \
	done; exit $$status

# The layout of release 1.0 must rebuild from its unchanged sources, byte for byte. The sums
# come from a clean rebuild, written by make release-1-0-sums.
RELEASE_1_0_SUMS := runs/release_1_0.sha256

check-release-1-0: $(BUILD)/route.def $(GDS)
	@grep -v "^#" $(RELEASE_1_0_SUMS) | sha256sum --check --strict - \
	  && echo "check-release-1-0: PASS the layout rebuilds as released" \
	  || { echo "check-release-1-0: FAIL the rebuilt layout differs from release 1.0"; exit 1; }

release-1-0-sums: $(BUILD)/route.def $(GDS)
	@{ echo "# SHA-256 of the routed DEF and GDS of release 1.0, written by make release-1-0-sums after make gds"; \
	  echo "# rebuilt the layout from its unchanged sources in an empty build folder"; \
	  sha256sum $(BUILD)/route.def $(GDS); } > $(RELEASE_1_0_SUMS)
	@cat $(RELEASE_1_0_SUMS)
