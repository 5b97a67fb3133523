# Tool commands of the build stages

SYNTH := gatesyn
PNR := laypnr
THREADS ?= 8

# top parameters for synthesis as NAME=VALUE words, such as NUM_BANKS=16; empty keeps the RTL's defaults
SYNTH_PARAMETERS ?=

# what a stage's stamp holds besides its input files
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1) $(shell $(PNR) -version 2>/dev/null | head -1)
ifneq ($(SYNTH_PARAMETERS),)
TOOL_VERSIONS += $(SYNTH_PARAMETERS)
endif

SYNTH_SCRIPT := tools/synthesis.tcl
PNR_HOOKS := tools/layout_hooks.tcl

# $(call synth_run,BUILD_DIR[,RTL_FILES]), the design's RTL files unless others are given
synth_run = SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
  $(SYNTH) --run-record $(1)/synth.run.json $(SYNTH_SCRIPT) $(1) $(DESIGN) $(or $(2),$(RTL_FILES)) > $(1)/synth.log 2>&1

# $(call pnr_run,BUILD_DIR,STAGE,SCRIPT)
pnr_run = BUILD_DIR=$(1) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(THREADS) -no_splash -exit -log $(1)/$(2).log $(3) > /dev/null

# $(call pnr_script,SCRIPT,ENVIRONMENT) for own scripts that only read a layout
pnr_script = $(2) $(PNR) -threads $(THREADS) -no_splash -exit $(1)
