# TXG block

.DEFAULT_GOAL := all

WALKERS ?= 4
SYN_DIR := build/syn
MACRO_LIB_DIR := build/lib
MACROS := fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Content stamps
# A stage is redone when the contents of its inputs or its settings
# change, not their dates. The stamp file is rewritten only then.
content_stamp = $(shell mkdir -p $(dir $(1)) && \
  hash=$$( { echo '$(2)'; cat $(3) 2>&1; } | sha256sum | cut -d' ' -f1 ) && \
  { [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ] || echo $$hash > $(1); } && echo $(1))

# Macro Liberty copies
KIT_MACRO_LIBS := $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
MACRO_LIBS := $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro).lib)
LIB_STAMP := $(call content_stamp,$(MACRO_LIB_DIR)/.inputs,lib,scripts/make_macro_liberty.py $(KIT_MACRO_LIBS))

$(MACRO_LIBS) &: $(LIB_STAMP)
	python3 scripts/make_macro_liberty.py --out $(MACRO_LIB_DIR)

# Synthesis
SYN_INPUTS := design.json $(RTL_FILES) $(SYNTHESIS_SCRIPT) constraints/txg_flow.sdc \
  scripts/make_macro_liberty.py $(KIT_MACRO_LIBS)
SYN_STAMP := $(call content_stamp,$(SYN_DIR)/.inputs,WALKERS=$(WALKERS),$(SYN_INPUTS))

$(SYN_DIR)/txg_synth.v: $(SYN_STAMP) | $(MACRO_LIBS)
	rm -f $@
	$(call synthesize,$(SYN_DIR),$(MACRO_LIB_DIR),$(RTL_FILES)) > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYN_DIR)/synth.log; exit 1; }
	head -n 9 $(SYN_DIR)/txg_cells.txt

# Testbench
-include tb/tb.mk

# Models
-include model/model.mk

# Layout
export MACRO_LIBS
export PNR_NETLIST := $(SYN_DIR)/txg_synth.v
-include flow/flow.mk

# Project checks
-include scripts/checks.mk

# Equivalence
include tools/equivalence.mk

# Bump feed points
# They follow the M9 straps of the floorplan's grid, and the generated list
# is committed for sign-off.
BUMP_DEF ?= $(PNR_DIR)/results/2_1_floorplan.def

bumps: $(BUMP_DEF)
	python3 scripts/make_bump_sources.py $(BUMP_DEF) --out signoff/txg_bumps.toml

# Picture of the routed layout for the README
ROUTED_PICTURE ?= runs/txg_routed.png

pnr-picture-routed: $(RESULTS_DIR)/6_final.odb
	PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_FILE=$(abspath $(REPORTS_DIR))/routed_full.png PICTURE_WIDTH=2000 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(FLOW_DIR)/picture.tcl > $(LOG_DIR)/picture_routed.log 2>&1
	convert $(REPORTS_DIR)/routed_full.png -resize 900x -colors 16 $(ROUTED_PICTURE)
	@ls -l $(ROUTED_PICTURE)

# Sign-off
EARLY_INPUT ?= $(SYN_DIR)/txg_synth.v
SIGNOFF_INPUTS ?= $(FINAL).def $(FINAL).gds

.PHONY: all lib syn bumps signoff signoff-run signoff-early signoff-design ci pnr-picture-routed

# Continuous integration
# The bench on the RTL with mutants and coverage, synthesis, the flow
# through global placement with its floorplan checks, the equivalence of that
# netlist with the RTL, the early sign-off on the placed design, and the
# reference model's cases, and the abstract check's bad case.
CI_STEPS := signoff-design syn pnr-ci equiv signoff-early-placed cases check-abstract-bad

ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

signoff-early-placed: $(RESULTS_DIR)/3_2_stitch.odb
	signoff run signoff/txg.toml --early $(RESULTS_DIR)/3_2_stitch.def

all: syn

lib: $(MACRO_LIBS)

syn: $(SYN_DIR)/txg_synth.v

signoff-early: $(EARLY_INPUT) $(MACRO_LIBS)
	signoff run signoff/txg.toml --early $(EARLY_INPUT)

signoff-design:
	signoff run signoff/txg.toml --only lock,design,bench,mutants,coverage

# The whole sign-off and the project's own checks on one build from the
# committed files. Each step runs and reports even when one before it failed.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := pnr-views signoff-run check-floorplan-placed check-skew check-slvt checks check-abstract

signoff:
	STEP_LOG_DIR=build/signoff-steps bash scripts/ci_steps.sh $(SIGNOFF_STEPS)

signoff-run: $(MACRO_LIBS) $(SYN_DIR)/txg_synth.v $(SIGNOFF_INPUTS)
	signoff run signoff/txg.toml $(SIGNOFF_FLAGS)
