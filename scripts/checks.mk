# Project checks that sign-off does not make, included by the top Makefile

CHECK_DIR := build/checks
CHECK_THREADS ?= 4
PYTHON ?= python3

# Layout under test
# The final netlist and DEF when the flow has written them, else the placed
# database, with a netlist written from its DEF.
CHECK_LAYOUT ?= $(FINAL)
FINAL_NETLIST ?= $(CHECK_LAYOUT).v
FINAL_DEF ?= $(CHECK_LAYOUT).def
PLACED_DEF ?= $(RESULTS_DIR)/3_4_place.def
CHECK_DEF ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))
PLACED_NETLIST := $(CHECK_DIR)/placed/$(notdir $(basename $(PLACED_DEF))).v
CHECK_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
SCAN_CHAINS_REPORT ?= $(REPORTS_DIR)/scan_chains.txt

MACRO_MODELS := $(wildcard rtl/models/*.sv)
CELL_MODELS := $(wildcard tb/cells/*.sv)
NETLIST_BENCH := tb/scan/txg_netlist_tb.sv
FOUR_STATE_BENCH := tb/four_state/txg_four_state_tb.sv

.PHONY: checks checks-bad ir ir-bad scan-shift scan-shift-bad four-state four-state-rtl four-state-netlist four-state-bad \
  netlist-bist netlist-bist-bad

checks: ir scan-shift four-state netlist-bist

checks-bad: ir-bad scan-shift-bad four-state-bad netlist-bist-bad

# Placed netlist
$(PLACED_NETLIST): $(PLACED_DEF) $(call content_stamp,$(CHECK_DIR)/placed/.inputs,placed,scripts/placed_netlist.tcl)
	@mkdir -p $(dir $@)
	PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$@ $(PNR) $(PNR_FLAGS) scripts/placed_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; rm -f $@; exit 1; }

# Cell models
# Liberty gives the logic of every cell, the clock gate aside.
$(CHECK_DIR)/cells.v: $(CHECK_NETLIST) $(call content_stamp,$(CHECK_DIR)/.cells.inputs,cells,scripts/netlist_cells.py $(LIBERTY_MODELS) $(MACRO_MODELS) $(CELL_MODELS))
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/netlist_cells.py $(CHECK_NETLIST) --liberty-dir $(LIB_DIR) --liberty-models $(LIBERTY_MODELS) \
	  --have $(MACRO_MODELS) $(CELL_MODELS) --out $@

# $(call netlist_files,LIST,NETLIST,MACRO_MODELS)
netlist_files = mkdir -p $(dir $(1)) && printf '%s\n' $(CHECK_DIR)/cells.v $(3) $(CELL_MODELS) $(2) $(NETLIST_BENCH) > $(1)

# Scan shift through every chain
scan-shift: $(CHECK_DIR)/cells.v $(NETLIST_BENCH) scripts/scan_shift.py
	@$(call netlist_files,$(CHECK_DIR)/scan/files.f,$(CHECK_NETLIST),$(MACRO_MODELS))
	@$(PYTHON) scripts/scan_shift.py plusargs --chains $(SCAN_CHAINS_REPORT) --netlist $(CHECK_NETLIST) \
	  > $(CHECK_DIR)/scan/plusargs.txt || { cat $(CHECK_DIR)/scan/plusargs.txt; exit 1; }
	@$(call simulate_bench,$(CHECK_DIR)/scan/files.f,txg_netlist_tb,+test=shift $$(cat $(CHECK_DIR)/scan/plusargs.txt)) \
	  > $(CHECK_DIR)/scan/shift.log 2>&1; \
	$(PYTHON) scripts/scan_shift.py check --chains $(SCAN_CHAINS_REPORT) --log $(CHECK_DIR)/scan/shift.log --status $$? \
	  > $(CHECK_DIR)/scan/report.txt; status=$$?; cat $(CHECK_DIR)/scan/report.txt; exit $$status

# A copy of the netlist with one chain cut must fail on that chain alone
SCAN_CUT_CHAIN := 3

scan-shift-bad: $(CHECK_DIR)/cells.v $(NETLIST_BENCH) scripts/scan_shift.py
	@mkdir -p $(CHECK_DIR)/scan_bad
	@$(PYTHON) scripts/scan_shift.py cut --chains $(SCAN_CHAINS_REPORT) --netlist $(CHECK_NETLIST) \
	  --chain $(SCAN_CUT_CHAIN) --out $(CHECK_DIR)/scan_bad/txg_cut.v
	@$(call netlist_files,$(CHECK_DIR)/scan_bad/files.f,$(CHECK_DIR)/scan_bad/txg_cut.v,$(MACRO_MODELS))
	@$(PYTHON) scripts/scan_shift.py plusargs --chains $(SCAN_CHAINS_REPORT) --netlist $(CHECK_NETLIST) \
	  > $(CHECK_DIR)/scan_bad/plusargs.txt
	@$(call simulate_bench,$(CHECK_DIR)/scan_bad/files.f,txg_netlist_tb,+test=shift $$(cat $(CHECK_DIR)/scan_bad/plusargs.txt)) \
	  > $(CHECK_DIR)/scan_bad/shift.log 2>&1; \
	if $(PYTHON) scripts/scan_shift.py check --chains $(SCAN_CHAINS_REPORT) --log $(CHECK_DIR)/scan_bad/shift.log --status $$? \
	  > $(CHECK_DIR)/scan_bad/report.txt; then \
	  echo "the scan check passed a cut chain"; exit 1; \
	fi
	@test "$$(grep -c ' FAIL$$' $(CHECK_DIR)/scan_bad/report.txt)" = 1 \
	  && grep -q '^ *$(SCAN_CUT_CHAIN) .* FAIL$$' $(CHECK_DIR)/scan_bad/report.txt \
	  || { cat $(CHECK_DIR)/scan_bad/report.txt; echo "the scan check failed, but not on chain $(SCAN_CUT_CHAIN) alone"; exit 1; }
	@echo "the scan check fails chain $(SCAN_CUT_CHAIN) when it is cut, and passes the others"

# Memory BIST through the TAP on the netlist
netlist-bist: $(CHECK_DIR)/cells.v $(NETLIST_BENCH) scripts/netlist_bist.py
	@$(call netlist_files,$(CHECK_DIR)/bist/files.f,$(CHECK_NETLIST),$(MACRO_MODELS))
	@$(call simulate_bench,$(CHECK_DIR)/bist/files.f,txg_netlist_tb,+test=bist +period_ns=0.943) \
	  > $(CHECK_DIR)/bist/bist.log 2>&1; \
	$(PYTHON) scripts/netlist_bist.py --log $(CHECK_DIR)/bist/bist.log --status $$? \
	  > $(CHECK_DIR)/bist/report.txt; status=$$?; cat $(CHECK_DIR)/bist/report.txt; exit $$status

# The ring-state model with a stuck bit must fail macro 4 alone
STUCK_MODELS := $(filter-out rtl/models/fakeram7_128x64.sv,$(MACRO_MODELS)) tests/cases/fakeram7_128x64_stuck_bit.sv

netlist-bist-bad: $(CHECK_DIR)/cells.v $(NETLIST_BENCH) scripts/netlist_bist.py
	@$(call netlist_files,$(CHECK_DIR)/bist_bad/files.f,$(CHECK_NETLIST),$(STUCK_MODELS))
	@$(call simulate_bench,$(CHECK_DIR)/bist_bad/files.f,txg_netlist_tb,+test=bist +period_ns=0.943) \
	  > $(CHECK_DIR)/bist_bad/bist.log 2>&1; \
	if $(PYTHON) scripts/netlist_bist.py --log $(CHECK_DIR)/bist_bad/bist.log --status $$? > $(CHECK_DIR)/bist_bad/report.txt; then \
	  echo "the BIST check passed a stuck bit"; exit 1; \
	fi
	@test "$$(grep -c ' FAIL$$' $(CHECK_DIR)/bist_bad/report.txt)" = 1 \
	  && grep -q '^ *4 .*ring state *FAIL$$' $(CHECK_DIR)/bist_bad/report.txt \
	  || { cat $(CHECK_DIR)/bist_bad/report.txt; echo "the BIST check failed, but not on the ring-state macro alone"; exit 1; }
	@echo "the BIST check fails the ring-state macro with a stuck bit, and passes the others"

# Four-state runs of the RTL and of the layout netlist, from X
# The RTL's own assertions are left out: they fire on the unknown state
# before the reset synchronizers have settled, which is not what this run
# judges.
four_state_files = mkdir -p $(dir $(1)) && printf '%s\n' $(2) $(CELL_MODELS) $(FOUR_STATE_BENCH) > $(1)

four-state: four-state-rtl four-state-netlist

FOUR_STATE_RTL ?= $(RTL_FILES)

four-state-rtl: $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH) scripts/four_state.py
	@$(call four_state_files,$(CHECK_DIR)/four_state/rtl.f,$(FOUR_STATE_RTL) $(MACRO_MODELS))
	@$(call simulate_bench,$(CHECK_DIR)/four_state/rtl.f,txg_four_state_tb,$(SIMULATE_NO_ASSERT)) \
	  > $(CHECK_DIR)/four_state/rtl.log 2>&1; \
	$(PYTHON) scripts/four_state.py --log $(CHECK_DIR)/four_state/rtl.log --status $$? --name RTL

four-state-netlist: $(CHECK_DIR)/cells.v $(FOUR_STATE_BENCH) scripts/four_state.py
	@$(call four_state_files,$(CHECK_DIR)/four_state/netlist.f,$(CHECK_DIR)/cells.v $(MACRO_MODELS) $(CHECK_NETLIST))
	@$(call simulate_bench,$(CHECK_DIR)/four_state/netlist.f,txg_four_state_tb,) \
	  > $(CHECK_DIR)/four_state/netlist.log 2>&1; \
	$(PYTHON) scripts/four_state.py --log $(CHECK_DIR)/four_state/netlist.log --status $$? --name netlist

# Copies of two modules that lost a reset must fail, each on its own output:
# the TAP's TDO stays unknown, and the doorbell port is ready in reset.
LOST_RESET_CASES := txg_tap:unknown:jtag_tdo txg_doorbell:offering:db_ready

four-state-bad: $(RTL_FILES) $(FOUR_STATE_BENCH) scripts/four_state.py
	@for case in $(LOST_RESET_CASES); do \
	  module=$${case%%:*}; rest=$${case#*:}; kind=$${rest%%:*}; port=$${rest#*:}; dir=$(CHECK_DIR)/four_state_bad/$$module; \
	  mkdir -p $$dir; \
	  printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(FOUR_STATE_BENCH) \
	    | sed "s|^rtl/$$module.sv$$|tests/cases/four_state_lost_reset/$$module.sv|" > $$dir/files.f; \
	  grep -q "^tests/cases/four_state_lost_reset/$$module.sv$$" $$dir/files.f \
	    || { echo "no copy of $$module in the file list"; exit 1; }; \
	  $(call simulate_bench,$$dir/files.f,txg_four_state_tb,$(SIMULATE_NO_ASSERT)) > $$dir/run.log 2>&1; \
	  if $(PYTHON) scripts/four_state.py --log $$dir/run.log --status $$? --name $$module > $$dir/report.txt; then \
	    echo "the four-state check passed $$module with a lost reset"; exit 1; \
	  fi; \
	  grep -q "^$$kind.*: $$port$$" $$dir/report.txt \
	    || { cat $$dir/report.txt; echo "the four-state check failed $$module, but not on $$port"; exit 1; }; \
	  echo "the four-state check fails $$module with a lost reset on $$port"; \
	done

# Static IR drop
# The power table is sign-off's from the virus workload once it has one for
# this layout. Until then a run at the typical corner with a stated activity
# stands in for it.
SIGNOFF_POWER ?= build/signoff/txg_1200/power/instances.tsv
IR_STANDIN_ACTIVITY := 0.5
IR_TYPICAL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) $(MACRO_LIBS)
IR_STANDIN := $(CHECK_DIR)/ir/$(notdir $(basename $(CHECK_DEF)))_power_standin.tsv
IR_POWER := $(if $(wildcard $(SIGNOFF_POWER)),$(SIGNOFF_POWER),$(IR_STANDIN))
IR_POWER_SOURCE := $(if $(wildcard $(SIGNOFF_POWER)),(sign-off's virus workload),(stand-in: activity $(IR_STANDIN_ACTIVITY) on every signal))

# The specification's macro power at one access a cycle at 943 ps; a
# reorder-buffer macro is read and written each cycle, so it draws two port
# accesses. An access takes the same energy at either grade, so the power
# scales with the clock. Leakage is scaled with it, which errs high.
IR_CORE_PERIOD_NS := $(shell python3 -c 'import re, sys; \
  grade = re.search(r"\b$(TXG_GRADE) \{core_period (\d+)", open("constraints/txg_grade.tcl").read()); \
  print(int(grade.group(1)) / 1000) if grade else sys.exit(1)')
ifeq ($(IR_CORE_PERIOD_NS),)
$(error no core period for grade $(TXG_GRADE) in constraints/txg_grade.tcl)
endif
ir_macro_mw = $(shell python3 -c 'print(f"{$(2) * 0.943 / $(IR_CORE_PERIOD_NS):.3f}")')
IR_MACROS := $(foreach macro,fakeram7_64x256:2.0 fakeram7_128x64:1.2 fakeregfile_128x64:2.4,\
  --macro-mw $(word 1,$(subst :, ,$(macro)))=$(call ir_macro_mw,$(word 1,$(subst :, ,$(macro))),$(word 2,$(subst :, ,$(macro)))))

IR_KIT := --tech-lef $(TECH_LEF) $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) \
  --rc $(PLATFORM_DIR)/setRC.tcl --rcx $(PLATFORM_DIR)/rcx_patterns.rules

$(IR_STANDIN): $(CHECK_DEF) $(MACRO_LIBS) $(call content_stamp,$(CHECK_DIR)/ir/.inputs,standin,scripts/ir_power.tcl)
	@mkdir -p $(dir $@)
	IR_DEF=$(CHECK_DEF) IR_LIBS="$(IR_TYPICAL_LIBS)" IR_SDC=constraints/txg_func.sdc IR_ACTIVITY=$(IR_STANDIN_ACTIVITY) \
	  IR_POWER=$@ $(PNR) $(PNR_FLAGS) scripts/ir_power.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; rm -f $@; exit 1; }

ir: $(IR_POWER) $(CHECK_DEF) scripts/ir_drop.py signoff/txg_bumps.toml
	THREADS=$(CHECK_THREADS) $(PYTHON) scripts/ir_drop.py --def $(CHECK_DEF) $(IR_KIT) \
	  --power $(IR_POWER) --power-source "$(IR_POWER_SOURCE)" $(IR_MACROS) \
	  --bumps signoff/txg_bumps.toml --out $(CHECK_DIR)/ir

# The 1.06 GHz grade's drop on the same layout, from that grade's own
# sign-off power run (make signoff-1060), with the macros at the
# specification's power at 943 ps. It fails without that power table.
IR_1060_POWER ?= build/signoff/txg/power/instances.tsv
IR_1060_MACROS := --macro-mw fakeram7_64x256=2.000 --macro-mw fakeram7_128x64=1.200 --macro-mw fakeregfile_128x64=2.400

.PHONY: ir-1060
ir-1060: $(CHECK_DEF) scripts/ir_drop.py signoff/txg_bumps.toml
	@test -f $(IR_1060_POWER) || { echo "FAIL ir-1060: no power table $(IR_1060_POWER), run make signoff-1060 first"; exit 1; }
	THREADS=$(CHECK_THREADS) $(PYTHON) scripts/ir_drop.py --def $(CHECK_DEF) $(IR_KIT) \
	  --power $(IR_1060_POWER) --power-source "(sign-off's virus workload at the 1.06 GHz grade)" $(IR_1060_MACROS) \
	  --bumps signoff/txg_bumps.toml --out $(CHECK_DIR)/ir_1060

# A small block must pass with its grid whole and fail with the M8 straps
# over its cells taken out, at the same load. Straps removed late to finish
# the signal routing are the usual way a grid loses its margin (Power
# Distribution in High-Performance Design, section 7.1.7).
IR_CASE := $(CHECK_DIR)/ir_case

ir-bad: scripts/ir_drop.py tests/cases/ir_grid/make_case.py
	@$(PYTHON) tests/cases/ir_grid/make_case.py --out $(IR_CASE)
	@THREADS=$(CHECK_THREADS) $(PYTHON) scripts/ir_drop.py --def $(IR_CASE)/block.def $(IR_KIT) \
	  --power $(IR_CASE)/power.tsv --out $(IR_CASE)/whole > $(IR_CASE)/whole.txt 2>&1 \
	  || { cat $(IR_CASE)/whole.txt; echo "the IR check failed the whole grid"; exit 1; }
	@if THREADS=$(CHECK_THREADS) $(PYTHON) scripts/ir_drop.py --def $(IR_CASE)/block_cut.def $(IR_KIT) \
	  --power $(IR_CASE)/power.tsv --out $(IR_CASE)/cut > $(IR_CASE)/cut.txt 2>&1; then \
	  cat $(IR_CASE)/cut.txt; echo "the IR check passed a grid with straps taken out"; exit 1; \
	fi
	@grep -q '^VIOLATION' $(IR_CASE)/cut.txt \
	  || { cat $(IR_CASE)/cut.txt; echo "the IR check failed the cut grid, but on no drop"; exit 1; }
	@grep -h '^IR ' $(IR_CASE)/whole.txt $(IR_CASE)/cut.txt
	@echo "the IR check passes the whole grid and fails the one with straps taken out"

# LEF abstract against the routed block
# Every speed grade of the block keeps the outline and pins of release 1.2.
ABSTRACT_VIEWS := --lef $(CHECK_LAYOUT).lef --def $(CHECK_LAYOUT).def --netlist $(CHECK_LAYOUT).v --liberty $(CHECK_LAYOUT).ss.lib
ABSTRACT_REFERENCE ?= handoff/reference/txg_release_1.2.lef
ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF)
ABSTRACT_CASE := tests/cases/abstract_bad
ABSTRACT_REFERENCE_CASE := tests/cases/abstract_reference_bad
ABSTRACT_CASE_VIEWS := --lef $(ABSTRACT_CASE).lef --def $(ABSTRACT_CASE).def --netlist $(ABSTRACT_CASE).v --liberty $(ABSTRACT_CASE).lib

.PHONY: check-abstract check-abstract-bad

check-abstract: $(CHECK_LAYOUT).lef $(CHECK_LAYOUT).def $(CHECK_LAYOUT).v $(CHECK_LAYOUT).ss.lib $(ABSTRACT_REFERENCE) scripts/check_abstract.py
	@mkdir -p $(CHECK_DIR)/abstract
	@$(ABSTRACT_CHECK) $(ABSTRACT_VIEWS) --reference $(ABSTRACT_REFERENCE) > $(CHECK_DIR)/abstract/report.txt 2>&1; \
	status=$$?; cat $(CHECK_DIR)/abstract/report.txt; exit $$status

# The bad case must fail on each fault planted in it, and not by crashing.
# Its reference differs from it in the outline, one pin's shape and one pin,
# and each difference must fail too. Against itself it must pass both
# reference lines.
check-abstract-bad: scripts/check_abstract.py $(addprefix $(ABSTRACT_CASE),.lef .def .v .lib .faults) \
  $(addprefix $(ABSTRACT_REFERENCE_CASE),.lef .faults)
	@mkdir -p $(CHECK_DIR)/abstract_bad
	@$(ABSTRACT_CHECK) $(ABSTRACT_CASE_VIEWS) --reference $(ABSTRACT_REFERENCE_CASE).lef \
	  > $(CHECK_DIR)/abstract_bad/report.txt 2>&1; status=$$?; \
	test $$status = 1 || { cat $(CHECK_DIR)/abstract_bad/report.txt; echo "the abstract check ended with $$status on the bad case, not 1"; exit 1; }
	@cat $(ABSTRACT_CASE).faults $(ABSTRACT_REFERENCE_CASE).faults | while read -r key text; do \
	  grep "^FAIL $$key:" $(CHECK_DIR)/abstract_bad/report.txt | grep -qF "$$text" \
	    || { cat $(CHECK_DIR)/abstract_bad/report.txt; echo "bad abstract not caught: $$key $$text"; exit 1; }; \
	done
	@grep "^FAIL reference_" $(CHECK_DIR)/abstract_bad/report.txt
	@$(ABSTRACT_CHECK) $(ABSTRACT_CASE_VIEWS) --reference $(ABSTRACT_CASE).lef > $(CHECK_DIR)/abstract_bad/itself.txt 2>&1; \
	test $$(grep -c "^PASS reference_" $(CHECK_DIR)/abstract_bad/itself.txt) = 2 \
	  || { cat $(CHECK_DIR)/abstract_bad/itself.txt; echo "the abstract check failed the bad abstract against itself"; exit 1; }
	@echo "check_abstract fails the bad abstract on every planted fault and passes its outline and pins against itself"

# Timing models against flat timing and sign-off
# Each corner's flat run gives the reference pins' arrivals that turn the port
# budgets into delays from the clock ports, and the model run times the
# hand-off Liberty view with them in a wrapper. MODEL_SIGNOFF is the timing
# folder of a finished sign-off run of the same layout, and MODEL_LAYOUT the
# layout's results without their suffix.
MODEL_DIR := $(CHECK_DIR)/model
MODEL_LAYOUT ?= $(FINAL)
MODEL_VIEWS ?= build/handoff
MODEL_SIGNOFF ?= build/signoff/txg_1200/timing/func
MODEL_SDC ?= $(if $(wildcard $(MODEL_LAYOUT)_$(TXG_GRADE)_func.sdc),$(MODEL_LAYOUT)_$(TXG_GRADE)_func.sdc,$(MODEL_VIEWS)/txg_$(TXG_GRADE)_func.sdc)
MODEL_CORNERS := ss tt ff

# The chip derates the block's delay arcs as it derates its own cells, since
# the views carry none on their clock-to-output arcs
MODEL_DERATE ?= 0.95 1.05
model_libs_ss = $(LIB_FILES)
model_libs_tt = $(TYPICAL_LIB_FILES)
model_libs_ff = $(FAST_LIB_FILES)

# Every clock and both directions, with the worst port paths of sign-off
MODEL_PORTS := m_axis_tready m_axi_rvalid m_axi_rdata[95] iommu_rsp_page[42] db_valid \
  apb_paddr[6] apb_pwdata[0] jtag_tdi jtag_tms \
  m_axi_araddr[29] m_axi_awaddr[3] m_axis_tvalid m_axis_tdata[106] apb_prdata[25] apb_pready jtag_tdo irq

MODEL_FLAT_TABLES := $(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR)/flat_$(corner).tsv)
MODEL_TABLES := $(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR)/model_$(corner).tsv)
model_compare = $(PYTHON) scripts/model_compare.py --signoff $(MODEL_SIGNOFF) \
  --ports $(foreach port,$(MODEL_PORTS),'$(port)') --flat $(1) --model $(2)

.PHONY: model-compare model-compare-bad

$(MODEL_DIR)/flat_%.tsv: $(MODEL_LAYOUT).odb $(MODEL_LAYOUT).%.spef $(MODEL_SDC) $(MACRO_LIBS) scripts/model_ports.tcl
	@mkdir -p $(@D)
	MODEL_MODE=flat MODEL_CORNER=$$(echo $* | tr a-z A-Z) MODEL_PORTS='$(MODEL_PORTS)' MODEL_SDC=$(MODEL_SDC) \
	  MODEL_LIBS="$(model_libs_$*) $(MACRO_LIBS)" MODEL_ODB=$(MODEL_LAYOUT).odb MODEL_SPEF=$(MODEL_LAYOUT).$*.spef MODEL_TABLE=$@ \
	  $(PNR) $(PNR_FLAGS) scripts/model_ports.tcl > $(MODEL_DIR)/flat_$*.log 2>&1 \
	  || { tail -n 20 $(MODEL_DIR)/flat_$*.log; rm -f $@; exit 1; }

$(MODEL_DIR)/model_%.tsv: $(MODEL_DIR)/flat_%.tsv $(MODEL_VIEWS)/txg.%.lib $(MODEL_SDC) scripts/model_ports.tcl
	MODEL_MODE=model MODEL_DERATE='$(MODEL_DERATE)' MODEL_CORNER=$$(echo $* | tr a-z A-Z) MODEL_PORTS='$(MODEL_PORTS)' MODEL_SDC=$(MODEL_SDC) \
	  MODEL_LIBS="$(model_libs_$*)" MODEL_LIBERTY=$(MODEL_VIEWS)/txg.$*.lib MODEL_FLAT=$< \
	  MODEL_WRAPPER=$(MODEL_DIR)/model_$*.v MODEL_TABLE=$@ \
	  $(PNR) $(PNR_FLAGS) scripts/model_ports.tcl > $(MODEL_DIR)/model_$*.log 2>&1 \
	  || { tail -n 20 $(MODEL_DIR)/model_$*.log; rm -f $@; exit 1; }

# The corners run side by side, each session on its own threads
model-compare: scripts/model_compare.py
	@$(MAKE) --no-print-directory -j $(words $(MODEL_CORNERS)) $(MODEL_FLAT_TABLES) $(MODEL_TABLES)
	@$(call model_compare,$(MODEL_FLAT_TABLES),$(MODEL_TABLES)) > $(MODEL_DIR)/compare.txt; \
	  status=$$?; cat $(MODEL_DIR)/compare.txt; exit $$status

# A model table with one port taken out must fail on that port
MODEL_BAD_PORT := apb_pready
MODEL_BAD_TABLES := $(MODEL_DIR)/model_ss.tsv $(MODEL_DIR)/bad/model_tt.tsv $(MODEL_DIR)/model_ff.tsv

model-compare-bad: $(MODEL_FLAT_TABLES) $(MODEL_TABLES) scripts/model_compare.py
	@mkdir -p $(MODEL_DIR)/bad
	@grep -v "	$(MODEL_BAD_PORT)	" $(MODEL_DIR)/model_tt.tsv > $(MODEL_DIR)/bad/model_tt.tsv
	@if $(call model_compare,$(MODEL_FLAT_TABLES),$(MODEL_BAD_TABLES)) > $(MODEL_DIR)/bad/report.txt 2>&1; then \
	  cat $(MODEL_DIR)/bad/report.txt; echo "the model comparison passed a table without $(MODEL_BAD_PORT)"; exit 1; \
	fi
	@cat $(MODEL_DIR)/bad/report.txt
	@grep -q "^model_compare: port $(MODEL_BAD_PORT) has no setup row in the model table at TT$$" $(MODEL_DIR)/bad/report.txt \
	  || { echo "the model comparison failed, but not on the missing port"; exit 1; }
	@echo "the model comparison fails a model table without $(MODEL_BAD_PORT)"

# Hold repair by class
# Every hold cell of a routed layout with the stage that added it, the class
# of its worst hold path, its endpoint's hold slack before that stage's
# repair, and its power under sign-off's virus workload. HOLD_PNR_DIR may
# point at another build, such as a release. The ECO's database is the
# layout under test once it exists.
HOLD_PNR_DIR ?= $(PNR_DIR)
HOLD_POWER ?= build/signoff/txg_1200/power/instances.tsv
HOLD_DIR := $(CHECK_DIR)/hold
HOLD_RESULTS = $(HOLD_PNR_DIR)/results
HOLD_FINAL = $(HOLD_PNR_DIR)/final/$(DESIGN_NAME)
HOLD_ECO = $(HOLD_PNR_DIR)/eco/$(DESIGN_NAME)
HOLD_LAYOUT ?= $(if $(wildcard $(HOLD_ECO).def),$(HOLD_ECO),$(HOLD_FINAL))
HOLD_SPEF_FAST ?= $(if $(filter $(HOLD_ECO),$(HOLD_LAYOUT)),$(HOLD_ECO).spef,$(HOLD_LAYOUT).ff.spef)
HOLD_SPEF_SLOW ?= $(if $(filter $(HOLD_ECO),$(HOLD_LAYOUT)),$(HOLD_ECO).spef,$(HOLD_LAYOUT).ss.spef)
HOLD_STAGE_DEFS = --cts $(HOLD_RESULTS)/4_1_cts.def --grt $(HOLD_RESULTS)/5_1_grt.def \
  --repair $(HOLD_RESULTS)/5_3_repair.def --eco-before $(HOLD_FINAL).def
HOLD_SCRIPTS := scripts/hold_classes.tcl scripts/hold_classes.py $(FLOW_DIR)/corners.tcl
hold_pnr = NUM_CORES=$(CHECK_THREADS) PNR_CORNERS="slow fast" REPORTS_DIR=$(HOLD_DIR) \
  HOLD_STAGES=$(HOLD_DIR)/stages.tsv HOLD_PATHS=$(HOLD_DIR)/paths.tsv $(1) \
  $(PNR) $(PNR_FLAGS) scripts/hold_classes.tcl

# Database and wires that each stage's hold repair started from
HOLD_BEFORE_cts = HOLD_ODB=$(HOLD_RESULTS)/4_1_cts.odb HOLD_PARASITICS=placement
HOLD_BEFORE_grt = HOLD_ODB=$(HOLD_RESULTS)/4_1_cts.odb HOLD_PARASITICS=global_route
HOLD_BEFORE_repair = HOLD_ODB=$(HOLD_RESULTS)/5_2_route.odb HOLD_PARASITICS=spef \
  HOLD_SPEF_FAST=$(HOLD_RESULTS)/5_2_route.spef HOLD_SPEF_SLOW=$(HOLD_RESULTS)/5_2_route.spef
HOLD_BEFORE_eco = HOLD_ODB=$(HOLD_FINAL).odb HOLD_PARASITICS=spef \
  HOLD_SPEF_FAST=$(HOLD_FINAL).ff.spef HOLD_SPEF_SLOW=$(HOLD_FINAL).ss.spef
HOLD_SLACKS := $(foreach stage,cts grt repair eco,$(HOLD_DIR)/slacks_$(stage).tsv)

.PHONY: hold-classes hold-classes-bad

# The layout under test, rewritten only when another is named. A content
# stamp would not do here: every make run in the tree evaluates it, and a
# run with the default build would restamp it.
$(HOLD_DIR)/layout.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(HOLD_LAYOUT) $(HOLD_STAGE_DEFS)' | cmp -s - $@ || echo '$(HOLD_LAYOUT) $(HOLD_STAGE_DEFS)' > $@

FORCE:

$(HOLD_DIR)/stages.tsv: $(HOLD_DIR)/layout.txt $(HOLD_LAYOUT).def $(HOLD_SCRIPTS)
	$(PYTHON) scripts/hold_classes.py stages --layout $(HOLD_LAYOUT).def $(HOLD_STAGE_DEFS) --out $(@D)

$(HOLD_DIR)/paths.tsv: $(HOLD_DIR)/stages.tsv $(HOLD_LAYOUT).odb $(HOLD_SPEF_FAST) $(HOLD_SPEF_SLOW)
	$(call hold_pnr,HOLD_STEP=paths HOLD_ODB=$(HOLD_LAYOUT).odb HOLD_SPEF_FAST=$(HOLD_SPEF_FAST) \
	  HOLD_SPEF_SLOW=$(HOLD_SPEF_SLOW)) > $(HOLD_DIR)/paths.log 2>&1 || { tail -n 20 $(HOLD_DIR)/paths.log; rm -f $@; exit 1; }
	@tail -n 1 $(HOLD_DIR)/paths.log

$(HOLD_DIR)/slacks_%.tsv: $(HOLD_DIR)/paths.tsv
	$(call hold_pnr,HOLD_STEP=before HOLD_STAGE=$* HOLD_REMOVE=$(HOLD_DIR)/remove_$*.txt HOLD_SLACKS=$@ \
	  $(HOLD_BEFORE_$*)) > $(HOLD_DIR)/slacks_$*.log 2>&1 || { tail -n 20 $(HOLD_DIR)/slacks_$*.log; rm -f $@; exit 1; }
	@tail -n 1 $(HOLD_DIR)/slacks_$*.log

hold-classes: $(HOLD_SLACKS)
	@$(PYTHON) scripts/hold_classes.py report --layout $(HOLD_LAYOUT) --power $(HOLD_POWER) --out $(HOLD_DIR)

# A power table without one hold cell, and a build without its clock tree
# DEF, must each fail on that fault
HOLD_BAD_DIR := $(CHECK_DIR)/hold_bad

hold-classes-bad: $(HOLD_SLACKS)
	@mkdir -p $(HOLD_BAD_DIR)
	@cell=$$(awk -F'\t' '$$1 ~ /^hold/ {print $$1; exit}' $(HOLD_POWER)); \
	test -n "$$cell" || { echo "no hold cell in $(HOLD_POWER)"; exit 1; }; \
	awk -F'\t' -v cell=$$cell '$$1 != cell' $(HOLD_POWER) > $(HOLD_BAD_DIR)/instances.tsv; \
	cp $(HOLD_DIR)/*.tsv $(HOLD_DIR)/hold_before_*_timing.txt $(HOLD_BAD_DIR)/; \
	if $(PYTHON) scripts/hold_classes.py report --layout $(HOLD_LAYOUT) --power $(HOLD_BAD_DIR)/instances.tsv \
	  --out $(HOLD_BAD_DIR) > $(HOLD_BAD_DIR)/power.txt 2>&1; then \
	  echo "the hold class check passed a power table without $$cell"; exit 1; \
	fi; \
	grep -q "^FAIL hold classes: power table .* lacks 1 of the layout's hold cells: $$cell$$" $(HOLD_BAD_DIR)/power.txt \
	  || { cat $(HOLD_BAD_DIR)/power.txt; echo "the hold class check failed, but not on the missing $$cell"; exit 1; }; \
	echo "the hold class check fails a power table without $$cell"
	@if $(PYTHON) scripts/hold_classes.py stages --layout $(HOLD_LAYOUT).def $(HOLD_STAGE_DEFS:4_1_cts.def=4_1_missing.def) \
	  --out $(HOLD_BAD_DIR)/stages > $(HOLD_BAD_DIR)/stages.txt 2>&1; then \
	  echo "the hold class check passed a build without its clock tree DEF"; exit 1; \
	fi
	@grep -q "^FAIL hold classes: missing stage layout .*/4_1_missing.def$$" $(HOLD_BAD_DIR)/stages.txt \
	  || { cat $(HOLD_BAD_DIR)/stages.txt; echo "the hold class check failed, but not on the missing DEF"; exit 1; }
	@echo "the hold class check fails a build without its clock tree DEF"

# Hold slack of the flow against sign-off at FF
# The flow's session times the final database with the flow's constraints
# and its own corners, as the repairs see it, and lists every hold endpoint
# of the fast corner. The comparison samples sign-off's endpoints in both
# modes from its own tables.
CORRELATION_PNR_DIR ?= $(PNR_DIR)
CORRELATION_SIGNOFF ?= build/signoff/txg_1200/timing
CORRELATION_CORNERS ?= $(PNR_CORNERS)
CORRELATION_DIR := $(CHECK_DIR)/hold_correlation
CORRELATION_FINAL := $(CORRELATION_PNR_DIR)/final/$(DESIGN_NAME)
CORRELATION_FLOW := $(CORRELATION_DIR)/flow_hold.tsv

hold_correlation = $(PYTHON) scripts/hold_correlation.py --flow $(CORRELATION_FLOW) --hold-margin $(HOLD_MARGIN) \
  --signoff $(1) --out $(2)

.PHONY: hold-correlation hold-correlation-bad

# A missing database or SPEF stops the router's script with its name
$(CORRELATION_FLOW): $(wildcard $(CORRELATION_FINAL).odb $(CORRELATION_FINAL).*.spef) \
  $(call content_stamp,$(CORRELATION_DIR)/.inputs,$(CORRELATION_FINAL) $(CORRELATION_CORNERS),scripts/hold_correlation.tcl $(CORNER_SCRIPTS) $(PNR_SCRIPTS) $(PNR_SDC))
	@mkdir -p $(@D)
	@rm -f $@
	@CORRELATION_FINAL=$(CORRELATION_FINAL) CORRELATION_TABLE=$@ PNR_CORNERS="$(CORRELATION_CORNERS)" NUM_CORES=$(CHECK_THREADS) \
	  $(PNR) $(PNR_FLAGS) scripts/hold_correlation.tcl > $(@D)/flow_hold.log 2>&1 \
	  || { tail -n 5 $(@D)/flow_hold.log; echo "FAIL hold correlation: the flow's timing did not finish, see $(@D)/flow_hold.log"; exit 1; }
	@tail -n 1 $(@D)/flow_hold.log

hold-correlation: $(CORRELATION_FLOW) scripts/hold_correlation.py
	@$(call hold_correlation,$(CORRELATION_SIGNOFF),$(CORRELATION_DIR))

# Copies of sign-off's tables with broken inputs must each fail on their
# fault: every thousandth hold slack garbled, the shift mode missing, and an
# endpoint that the flow's timer does not have.
CORRELATION_BAD := $(CHECK_DIR)/hold_correlation_bad
CORRELATION_GHOST := u_ghost_flop/D

hold-correlation-bad: $(CORRELATION_FLOW) scripts/hold_correlation.py
	@rm -rf $(CORRELATION_BAD)
	@for mode in func shift; do \
	  test -f $(CORRELATION_SIGNOFF)/$$mode/FF/sta.tsv || { echo "no sign-off table for $$mode to break"; exit 1; }; \
	  mkdir -p $(CORRELATION_BAD)/garbled/$$mode/FF $(CORRELATION_BAD)/unknown/$$mode/FF; \
	  cp $(CORRELATION_SIGNOFF)/$$mode/FF/sta.tsv $(CORRELATION_BAD)/unknown/$$mode/FF/; \
	done
	@mkdir -p $(CORRELATION_BAD)/missing/func/FF
	@cp $(CORRELATION_SIGNOFF)/func/FF/sta.tsv $(CORRELATION_BAD)/missing/func/FF/
	@cp $(CORRELATION_SIGNOFF)/shift/FF/sta.tsv $(CORRELATION_BAD)/garbled/shift/FF/
	@awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "min" && ++count % 1000 == 0 { $$5 = "0.01x"; garbled++ } \
	  { print } END { print garbled > "$(CORRELATION_BAD)/garbled/count" }' \
	  $(CORRELATION_SIGNOFF)/func/FF/sta.tsv > $(CORRELATION_BAD)/garbled/func/FF/sta.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "min" && !done { $$6 = "$(CORRELATION_GHOST)"; done = 1 } { print }' \
	  $(CORRELATION_SIGNOFF)/shift/FF/sta.tsv > $(CORRELATION_BAD)/unknown/shift/FF/sta.tsv
	@for case in "garbled:$$(cat $(CORRELATION_BAD)/garbled/count) hold slack lines of .*/garbled/func/FF/sta.tsv cannot be read" \
	  "missing:no sign-off hold table .*/missing/shift/FF/sta.tsv" \
	  "unknown:the flow's timer has no hold endpoint at 1 of the sampled pins, first shift $(CORRELATION_GHOST)"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(call hold_correlation,$(CORRELATION_BAD)/$$name,$(CORRELATION_BAD)/$$name) > $(CORRELATION_BAD)/$$name.log 2>&1; then \
	    tail -n 1 $(CORRELATION_BAD)/$$name/correlation.txt; echo "the hold correlation passed the $$name case"; exit 1; \
	  fi; \
	  tail -n 1 $(CORRELATION_BAD)/$$name/correlation.txt | grep -q "^FAIL hold correlation: $$message" \
	    || { tail -n 1 $(CORRELATION_BAD)/$$name/correlation.txt; echo "the hold correlation failed the $$name case, but not on its fault"; exit 1; }; \
	  tail -n 1 $(CORRELATION_BAD)/$$name/correlation.txt; \
	done
	@echo "the hold correlation fails each broken sign-off table on its fault"

# Hold at the fast corner of each layout stage under the next stage's wires
# The clock tree database is timed on the placement estimate, as its own
# repair saw it, and on a fresh global route, as the global route stage
# sees it first, both with the extraction rules that the global route stage
# loads. The global route database is timed on its stored routes and
# on the placement estimate, and the detailed route of the same netlist on
# its extraction. STAGES_PNR_DIR may point at another build.
STAGES_PNR_DIR ?= $(PNR_DIR)
STAGES_RESULTS = $(STAGES_PNR_DIR)/results
STAGES_DIR := $(CHECK_DIR)/hold_stages
STAGES_UNMATCHED ?= 0
STAGES_NAMES := cts_placement cts_global grt_global grt_placement route
STAGES_TABLES := $(foreach name,$(STAGES_NAMES),$(STAGES_DIR)/$(name).tsv)

# Database and estimate of each table
STAGES_cts_placement = STAGES_ODB=$(STAGES_RESULTS)/4_1_cts.odb STAGES_ESTIMATE=placement
STAGES_cts_global = STAGES_ODB=$(STAGES_RESULTS)/4_1_cts.odb STAGES_ESTIMATE=global_route STAGES_WIRES=$(ESTIMATE_RULES_TCL)
STAGES_grt_global = STAGES_ODB=$(STAGES_RESULTS)/5_1_grt.odb STAGES_ESTIMATE=guides STAGES_WIRES=$(ESTIMATE_RULES_TCL)
STAGES_grt_placement = STAGES_ODB=$(STAGES_RESULTS)/5_1_grt.odb STAGES_ESTIMATE=placement
STAGES_route = STAGES_ODB=$(STAGES_RESULTS)/5_2_route.odb STAGES_ESTIMATE=spef STAGES_SPEF=$(STAGES_RESULTS)/5_2_route.spef
STAGES_INPUTS_cts_placement = $(STAGES_RESULTS)/4_1_cts.odb
STAGES_INPUTS_cts_global = $(STAGES_RESULTS)/4_1_cts.odb $(ESTIMATE_RULES_TCL)
STAGES_INPUTS_grt_global = $(STAGES_RESULTS)/5_1_grt.odb $(ESTIMATE_RULES_TCL)
STAGES_INPUTS_grt_placement = $(STAGES_RESULTS)/5_1_grt.odb
STAGES_INPUTS_route = $(STAGES_RESULTS)/5_2_route.odb $(STAGES_RESULTS)/5_2_route.spef

stage_table = $(STAGES_$(1)) STAGES_TABLE=$(2) REPORTS_DIR=$(dir $(2)) NUM_CORES=$(CHECK_THREADS) \
  $(PNR) $(PNR_FLAGS) scripts/hold_stages.tcl

hold_stages = $(PYTHON) scripts/hold_stages.py --hold-margin $(HOLD_MARGIN) --unmatched $(STAGES_UNMATCHED) \
  --pair clock_tree=$(1)/cts_placement.tsv,$(1)/cts_global.tsv \
  --pair global_route=$(1)/grt_global.tsv,$(1)/route.tsv \
  --pair placement_route=$(1)/grt_placement.tsv,$(1)/route.tsv --out $(2)

.PHONY: hold-stages hold-stages-bad

# A missing database or SPEF stops the router's script with its name
define stage_table_rule
$(STAGES_DIR)/$(1).tsv: $(wildcard $(STAGES_INPUTS_$(1))) \
  $(call content_stamp,$(STAGES_DIR)/.$(1).inputs,$(STAGES_INPUTS_$(1)),scripts/hold_stages.tcl $(CORNER_SCRIPTS) $(PNR_SCRIPTS) $(PNR_SDC))
	@mkdir -p $$(@D)
	@rm -f $$@
	@$$(call stage_table,$(1),$$@) > $$(@D)/$(1).log 2>&1 \
	  || { tail -n 3 $$(@D)/$(1).log; echo "FAIL hold stages: the $(1) table was not written, see $$(@D)/$(1).log"; exit 1; }
	@tail -n 1 $$(@D)/$(1).log
endef
$(foreach name,$(STAGES_NAMES),$(eval $(call stage_table_rule,$(name))))

hold-stages: $(STAGES_TABLES) scripts/hold_stages.py
	@$(call hold_stages,$(STAGES_DIR),$(STAGES_DIR))

# Copies of the tables with one fault each must fail on that fault: a slack
# that is no number, more endpoints missing from one table than are let
# through, and a table left out. A router run on a database that does not
# exist must stop with its name.
STAGES_BAD := $(STAGES_DIR)/bad

hold-stages-bad: $(STAGES_TABLES) scripts/hold_stages.py
	@rm -rf $(STAGES_BAD)
	@for case in garbled unmatched missing; do mkdir -p $(STAGES_BAD)/$$case; cp $(STAGES_TABLES) $(STAGES_BAD)/$$case/; done
	@awk -F'\t' -v OFS='\t' '$$1 == "end" && $$6 != "slack_ps" && ++count == 1000 { $$6 = "0.01x"; print FNR > "$(STAGES_BAD)/garbled/line" } { print }' \
	  $(STAGES_DIR)/cts_global.tsv > $(STAGES_BAD)/garbled/cts_global.tsv
	@awk -F'\t' -v OFS='\t' -v drop=$$(( $(STAGES_UNMATCHED) + 1 )) \
	  '$$1 == "end" && $$2 != "pin" && dropped < drop { dropped++; next } \
	  /^# endpoints / { split($$0, words, " "); $$0 = "# endpoints " (words[3] - dropped) " clock_arrivals " words[5] } { print }' \
	  $(STAGES_DIR)/route.tsv > $(STAGES_BAD)/unmatched/route.tsv
	@rm $(STAGES_BAD)/missing/grt_placement.tsv
	@for case in "garbled:.*/garbled/cts_global.tsv:$$(cat $(STAGES_BAD)/garbled/line): '0.01x' is not a number" \
	  "unmatched:global_route: $$(( $(STAGES_UNMATCHED) + 1 )) endpoints* (is|are) in one table only, more than $(STAGES_UNMATCHED)," \
	  "missing:no hold table .*/missing/grt_placement.tsv"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(call hold_stages,$(STAGES_BAD)/$$name,$(STAGES_BAD)/$$name) > $(STAGES_BAD)/$$name.log 2>&1; then \
	    tail -n 1 $(STAGES_BAD)/$$name/stages.txt; echo "the hold stage comparison passed the $$name case"; exit 1; \
	  fi; \
	  tail -n 1 $(STAGES_BAD)/$$name/stages.txt | grep -Eq "^FAIL hold stages: $$message" \
	    || { tail -n 1 $(STAGES_BAD)/$$name/stages.txt; echo "the hold stage comparison failed the $$name case, but not on its fault"; exit 1; }; \
	  tail -n 1 $(STAGES_BAD)/$$name/stages.txt; \
	done
	@if STAGES_ODB=$(STAGES_BAD)/none.odb STAGES_ESTIMATE=placement STAGES_TABLE=$(STAGES_BAD)/none.tsv REPORTS_DIR=$(STAGES_BAD) \
	  NUM_CORES=$(CHECK_THREADS) $(PNR) $(PNR_FLAGS) scripts/hold_stages.tcl > $(STAGES_BAD)/none.log 2>&1; then \
	  echo "the hold table was written from a database that does not exist"; exit 1; \
	fi
	@grep -q "missing input $(STAGES_BAD)/none.odb" $(STAGES_BAD)/none.log \
	  || { tail -n 3 $(STAGES_BAD)/none.log; echo "the hold table failed on a missing database, but not on its name"; exit 1; }
	@grep -h "missing input" $(STAGES_BAD)/none.log
	@echo "the hold stage comparison fails each broken input on its fault"

# Spare and revision cells of the routed layout
# The table is the one that the spare stage wrote for this layout, and the
# power comes from sign-off's virus run.
SPARES_DIR := $(CHECK_DIR)/spares
SPARES_DEF ?= $(FINAL).def
SPARES_TABLE ?= $(REPORTS_DIR)/spares.tsv
SPARES_POWER ?= $(SIGNOFF_POWER)
SPARES_CASE := tests/cases/spares_bad
SPARES_BAD := $(CHECK_DIR)/spares_bad

# $(call spare_report,DEF,TABLE,POWER,OUT)
spare_report = $(PYTHON) scripts/spare_report.py $(foreach lef,$(SC_LEF),--lef $(lef)) \
  --def $(1) --table $(2) --power $(3) --out $(4)

.PHONY: spares spares-bad

spares: $(SPARES_DEF) scripts/spare_report.py
	@$(call spare_report,$(SPARES_DEF),$(SPARES_TABLE),$(SPARES_POWER),$(SPARES_DIR))

# A clean copy of the small case must pass, and the bad case must fail on
# each fault planted in it and on no other. Without a power table the clean
# case ends with status 2 and a qualified pass, and with a power table that
# does not exist it fails.
spares-bad: scripts/spare_report.py tests/cases/spares_case.py $(addprefix $(SPARES_CASE),.def .tsv _power.tsv .faults)
	@rm -rf $(SPARES_BAD)
	@$(PYTHON) tests/cases/spares_case.py --variant clean --out $(SPARES_BAD)/spares_clean
	@$(call spare_report,$(SPARES_BAD)/spares_clean.def,$(SPARES_BAD)/spares_clean.tsv,$(SPARES_BAD)/spares_clean_power.tsv,$(SPARES_BAD)/clean) \
	  > $(SPARES_BAD)/clean.txt 2>&1 || { cat $(SPARES_BAD)/clean.txt; echo "the spare report failed the clean case"; exit 1; }
	@tail -n 1 $(SPARES_BAD)/clean.txt
	@$(PYTHON) scripts/spare_report.py $(foreach lef,$(SC_LEF),--lef $(lef)) --def $(SPARES_BAD)/spares_clean.def \
	  --table $(SPARES_BAD)/spares_clean.tsv --out $(SPARES_BAD)/unmeasured > $(SPARES_BAD)/unmeasured.txt 2>&1; status=$$?; \
	test $$status = 2 && tail -n 1 $(SPARES_BAD)/unmeasured.txt | grep -qxF "PASS spares (power not measured)" \
	  || { cat $(SPARES_BAD)/unmeasured.txt; echo "the spare report ended with $$status without a power table, not 2"; exit 1; }
	@tail -n 1 $(SPARES_BAD)/unmeasured.txt
	@$(call spare_report,$(SPARES_BAD)/spares_clean.def,$(SPARES_BAD)/spares_clean.tsv,$(SPARES_BAD)/none_power.tsv,$(SPARES_BAD)/no_power) \
	  > $(SPARES_BAD)/no_power.txt 2>&1; status=$$?; \
	test $$status = 1 && grep -q "^FAIL input: no power table $(SPARES_BAD)/none_power.tsv" $(SPARES_BAD)/no_power.txt \
	  || { cat $(SPARES_BAD)/no_power.txt; echo "the spare report did not fail on a power table that does not exist"; exit 1; }
	@grep "^FAIL input" $(SPARES_BAD)/no_power.txt
	@$(call spare_report,$(SPARES_CASE).def,$(SPARES_CASE).tsv,$(SPARES_CASE)_power.tsv,$(SPARES_BAD)/bad) \
	  > $(SPARES_BAD)/bad.txt 2>&1; status=$$?; \
	test $$status = 1 || { cat $(SPARES_BAD)/bad.txt; echo "the spare report ended with $$status on the bad case, not 1"; exit 1; }
	@while read -r key text; do \
	  grep "^FAIL $$key:" $(SPARES_BAD)/bad.txt | grep -qF "$$text" \
	    || { cat $(SPARES_BAD)/bad.txt; echo "bad spares not caught: $$key $$text"; exit 1; }; \
	done < $(SPARES_CASE).faults
	@others=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(SPARES_BAD)/bad.txt | grep -vxF -e spares $$(sed 's/ .*//; s/^/-e /' $(SPARES_CASE).faults)); \
	test -z "$$others" || { cat $(SPARES_BAD)/bad.txt; echo "the spare report failed the bad case on faults not planted:" $$others; exit 1; }
	@grep '^FAIL' $(SPARES_BAD)/bad.txt
	@echo "the spare report passes the clean case and fails the bad case on every planted fault"

# Probes
# Timing with the macros' late derate raised, since their typical-only view
# may be slower at SS than the 10% derate allows
MACRO_DERATES ?= 1.10 1.25 1.45

.PHONY: probe-macro-derate probe-latency
probe-macro-derate: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(CHECK_DIR)/probes
	PNR_CORNERS=slow MACRO_DERATES="$(MACRO_DERATES)" $(PNR) $(PNR_FLAGS) scripts/macro_derate.tcl \
	  > $(CHECK_DIR)/probes/macro_derate.log 2>&1 || { tail -n 20 $(CHECK_DIR)/probes/macro_derate.log; exit 1; }
	@grep -E '^(late macro derate|worst slack|endpoints under zero)' $(CHECK_DIR)/probes/macro_derate.log

# The throughput run on a copy of the bench with another memory latency, to
# see the same memory in nanoseconds at the faster grade. The bench itself
# is not changed.
PROBE_LATENCY ?= 226
PROBE_BENCH := $(CHECK_DIR)/probes/latency_$(PROBE_LATENCY)

probe-latency: $(TB_FILES) $(TB_HEADERS)
	rm -rf $(PROBE_BENCH) && mkdir -p $(PROBE_BENCH) && cp -r tb $(PROBE_BENCH)/tb
	sed -i -E '/task automatic test_throughput/,/endtask/s/(_latency_(min|max)) = 200;/\1 = $(PROBE_LATENCY);/' $(PROBE_BENCH)/tb/txg_tb_tests.svh
	test $$(grep -c '_latency_m[ai][nx] = $(PROBE_LATENCY);' $(PROBE_BENCH)/tb/txg_tb_tests.svh) -ge 4
	cd $(PROBE_BENCH) && $(call build_bench,obj,Vtxg_tb,$(TB_THREADS),$(addprefix $(CURDIR)/,$(TB_RTL)) $(TB_FILES)) \
	  > build.log 2>&1 || { grep -m 20 -i error build.log; exit 1; }
	$(PROBE_BENCH)/obj/Vtxg_tb +test=throughput +period_ns=0.833 > $(PROBE_BENCH)/run.log 2>&1
	@grep -E '^(throughput|FIGURE|BENCH)' $(PROBE_BENCH)/run.log
