# Layout flow of txg, included by the top Makefile

PNR ?= $(error PNR is set by the tools include)
PNR_FLAGS ?=
OPENROAD ?= openroad

export DESIGN_NAME := txg
export FLOW_DIR := flow
export PNR_DIR ?= build/pnr
export RESULTS_DIR ?= $(PNR_DIR)/results
export REPORTS_DIR ?= $(PNR_DIR)/reports
export LOG_DIR ?= $(PNR_DIR)/logs

# Inputs
export PNR_NETLIST ?= build/syn/txg_synth.v
export PNR_SDC ?= constraints/txg_flow.sdc

# The speed grade, TXG_GRADE, is set in the top Makefile
GRADE_FILES := constraints/txg_grade.tcl

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS := fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# Slow corner for placement. The top Makefile points MACRO_LIBS at the
# run-time copies with the specification's power, whose timing is the kit's.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export LIB_FILES := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
export MACRO_LIBS ?= $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Placement depends on the thread count, so it is fixed here
export NUM_CORES := 8

# Repairs add no SLVT cells, whose share synthesis keeps under its limit
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL

# Floorplan
# The outline was fixed at RTL freeze (specification, section Outline): 668
# rows by 5,340 sites, with margins of 3.456 um east and west and 2.16 um
# north and south.
export DIE_AREA := 0 0 295.272 184.68
export CORE_AREA := 3.456 2.16 291.816 182.52
export PLACE_SITE := asap7sc7p5t
export MACRO_ROWS_HALO_X := 2
export MACRO_ROWS_HALO_Y := 2
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE := 25
export IO_PLACER_H := M4 M6
export IO_PLACER_V := M3 M5

# The 1.2 GHz grade takes the 1.06 GHz part's place in the chip, so its pins
# are those of release 1.2's abstract. Left empty, the pin placer places them
# by interface.
export PIN_REFERENCE := handoff/reference/txg_release_1.2.lef
export NOC_LAYER := M7
export NOC_TRACK_STEP := 3

# Scan
export SCAN_CHAINS := 16
export SCAN_EXCLUDE_CLOCKS := jtag_tck

# Placement
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export PLACE_DENSITY := 0.62

# Spare cells
# Groups of the most used cells on a 30 um grid, a second one in dense tiles
# and two around each unit named here (specification, section Spare cells)
export SPARE_PITCH := 30
export SPARE_FLOPS := 2
export SPARE_INVERTERS := 2
export SPARE_LOGIC_KINDS := 10
export SPARE_TIE_CELL := TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT := 16
export SPARE_UNITS := u_regs u_register_link u_xlate u_split u_stitch g_walker[0] g_walker[1] g_walker[2] g_walker[3]
export SPARE_UNIT_GROUPS := 2
export SPARE_CLOCK := clk

# Stages
PNR_SCRIPTS := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/flow.mk
FLOORPLAN_SCRIPTS := $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/grid.tcl $(PIN_REFERENCE)

# A stage is redone when the contents of its own scripts change, not their
# dates, or when the stage before it was redone. $(call stage_stamp,NAME,FILES)
# is a file that is rewritten only when the contents of FILES change.
stage_stamp = $(call content_stamp,$(RESULTS_DIR)/.$(1).inputs,$(1),$(2))

define pnr_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(PNR) $(PNR_FLAGS) $(FLOW_DIR)/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(RESULTS_DIR)/2_1_floorplan.odb: $(PNR_NETLIST) $(call stage_stamp,floorplan,$(PNR_SDC) $(GRADE_FILES) $(PNR_SCRIPTS) $(FLOORPLAN_SCRIPTS))
	$(call pnr_stage,floorplan)

$(RESULTS_DIR)/2_2_scan.odb: $(RESULTS_DIR)/2_1_floorplan.odb $(call stage_stamp,scan_swap,$(FLOW_DIR)/scan_swap.tcl)
	$(call pnr_stage,scan_swap)

$(RESULTS_DIR)/3_1_global.odb: $(RESULTS_DIR)/2_2_scan.odb $(call stage_stamp,global_place,$(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/spares.tcl)
	$(call pnr_stage,global_place)

$(RESULTS_DIR)/3_2_stitch.odb: $(RESULTS_DIR)/3_1_global.odb $(call stage_stamp,scan_stitch,$(FLOW_DIR)/scan_stitch.tcl)
	$(call pnr_stage,scan_stitch)

$(RESULTS_DIR)/3_3_repair.odb: $(RESULTS_DIR)/3_2_stitch.odb $(call stage_stamp,repair,$(FLOW_DIR)/repair.tcl)
	$(call pnr_stage,repair)

$(RESULTS_DIR)/3_4_place.odb: $(RESULTS_DIR)/3_3_repair.odb $(call stage_stamp,detail_place,$(FLOW_DIR)/detail_place.tcl)
	$(call pnr_stage,detail_place)

# The clock tree stage reads 3_4_place.odb, routing 4_cts.odb, and an ECO
# starts from the routed database.

.PHONY: pnr-floorplan pnr-global pnr-place pnr-picture pnr-ci check-floorplan check-floorplan-placed check-floorplan-routed \
  check-floorplan-bad check-flow-stops
pnr-floorplan: $(RESULTS_DIR)/2_2_scan.odb
pnr-global: $(RESULTS_DIR)/3_2_stitch.odb
pnr-place: $(RESULTS_DIR)/3_4_place.odb

# Floorplan and scan targets
CHECK_FLOORPLAN = $(OPENROAD) -python scripts/check_floorplan.py \
  --tech-lef $(TECH_LEF) $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef))

check-floorplan: $(RESULTS_DIR)/3_2_stitch.odb
	$(CHECK_FLOORPLAN) --settings $(FLOW_DIR)/flow.mk \
	  --start $(RESULTS_DIR)/2_2_scan.def --placed $(RESULTS_DIR)/3_2_stitch.def --global-placement \
	  > $(REPORTS_DIR)/check_floorplan.txt 2>&1 || { grep '^FAIL' $(REPORTS_DIR)/check_floorplan.txt; exit 1; }
	@tail -n 1 $(REPORTS_DIR)/check_floorplan.txt

check-floorplan-placed: $(RESULTS_DIR)/3_4_place.odb
	$(CHECK_FLOORPLAN) --settings $(FLOW_DIR)/flow.mk \
	  --start $(RESULTS_DIR)/2_2_scan.def --placed $(RESULTS_DIR)/3_4_place.def \
	  > $(REPORTS_DIR)/check_floorplan_placed.txt 2>&1 || { grep '^FAIL' $(REPORTS_DIR)/check_floorplan_placed.txt; exit 1; }
	@tail -n 1 $(REPORTS_DIR)/check_floorplan_placed.txt

# The routed layout keeps the floorplan: pins, keep-outs and the M7 reservation
check-floorplan-routed: $(PNR_DIR)/final/$(DESIGN_NAME).def
	$(CHECK_FLOORPLAN) --settings $(FLOW_DIR)/flow.mk \
	  --start $(RESULTS_DIR)/2_2_scan.def --placed $(PNR_DIR)/final/$(DESIGN_NAME).def \
	  > $(REPORTS_DIR)/check_floorplan_routed.txt 2>&1 || { grep '^FAIL' $(REPORTS_DIR)/check_floorplan_routed.txt; exit 1; }
	@tail -n 1 $(REPORTS_DIR)/check_floorplan_routed.txt

# The bad case must fail on each fault planted in it, and not by crashing
check-floorplan-bad:
	@mkdir -p $(REPORTS_DIR)
	! $(CHECK_FLOORPLAN) --settings tests/cases/floorplan_bad.mk \
	  --start tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	  > $(REPORTS_DIR)/check_floorplan_bad.txt 2>&1
	@! grep -q '^FAIL run' $(REPORTS_DIR)/check_floorplan_bad.txt
	@for fault in $$(cat tests/cases/floorplan_bad.faults); do \
	  grep -q "^FAIL $$fault" $(REPORTS_DIR)/check_floorplan_bad.txt \
	    || { echo "bad case not caught: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan fails the bad case on every planted fault"

# The flow stops on constraints that match nothing or leave endpoints open
STOP_CASES := unmatched:objects unconstrained:unconstrained

check-flow-stops: $(PNR_NETLIST)
	@for case in $(STOP_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; dir=$(PNR_DIR)/stops/$$name; \
	  mkdir -p $$dir; \
	  if RESULTS_DIR=$$dir PNR_SDC=tests/cases/flow_$$name.sdc \
	    $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/floorplan.tcl > $$dir/floorplan.log 2>&1; then \
	    echo "the flow ran on tests/cases/flow_$$name.sdc"; exit 1; \
	  fi; \
	  grep -q "^Error: .*$$message" $$dir/floorplan.log \
	    || { echo "the flow failed on flow_$$name.sdc, but not on its fault"; tail -n 5 $$dir/floorplan.log; exit 1; }; \
	done
	@echo "the flow stops on each broken constraint file"

# CI: through global placement and scan stitching, then the floorplan check
pnr-ci: check-floorplan check-floorplan-bad check-flow-stops

# Layout picture
# The viewer leaves out cells under a pixel, so the picture is drawn at twice
# its size and then reduced.
PICTURE ?= runs/txg_place.png

pnr-picture: $(RESULTS_DIR)/3_4_place.odb
	@mkdir -p $(dir $(PICTURE))
	PICTURE_DEF=$(RESULTS_DIR)/3_4_place.def PICTURE_FILE=$(abspath $(REPORTS_DIR))/place_full.png PICTURE_WIDTH=2000 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(FLOW_DIR)/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	convert $(REPORTS_DIR)/place_full.png -resize 900x -colors 16 $(PICTURE)
	@ls -l $(PICTURE)

# Corners from the clock tree on
# Each stage times the slow and the fast corner together. The typical
# libraries serve the typical timing view.
export PNR_CORNERS ?= slow fast
export FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))
export TYPICAL_LIB_FILES := $(subst _SS_,_TT_,$(LIB_FILES))
export SPLIT_ARC_CELLS := XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R

# Clock tree
export CLOCK_WIRE_LAYER := M5
export MIN_CLOCK_ROUTING_LAYER := M4
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 24
export CTS_CLUSTER_DIAMETER := 30
export CTS_MAX_SKEW := 45
export MACRO_CLOCK_BUFFER := BUFx6f_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_GAP := 3

# Timing repair
# The hold margin rests on the flow's hold slack against sign-off's on the
# same endpoints at FF (make hold-correlation). On the 1.2 GHz grade's
# layout with a margin of 6 (run g1200-3) the flow read up to 5.55 ps more
# than sign-off within 30 ps of the limit, and 5.92 ps over the whole
# sample; release 1.1's rule (the largest gap, rounded up, plus 2 ps) gives
# 8. The specification's 8 ps hold uncertainty stays in the constraints on
# top of it.
export SETUP_MARGIN := 10
export HOLD_MARGIN := 8
export HOLD_DELAY_CELLS := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)

# Routing
export GLOBAL_ROUTE_ADJUSTMENT := 0.25
export MACRO_PIN_STRIP := 0.1
export FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Layout stages after placement
export FINAL_DIR ?= $(PNR_DIR)/final
FINAL := $(FINAL_DIR)/$(DESIGN_NAME)

define corner_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	/usr/bin/time -f '$(1) wall %e s, peak %M kB' -o $(LOG_DIR)/$(1).time \
	  $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/$(1).log; exit 1; }
	@cat $(LOG_DIR)/$(1).time
endef

CORNER_SCRIPTS := $(FLOW_DIR)/corners.tcl tools/tools.mk

$(RESULTS_DIR)/4_1_cts.odb: $(RESULTS_DIR)/3_4_place.odb $(call stage_stamp,cts,$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_order.tcl $(CORNER_SCRIPTS))
	$(call corner_stage,cts)

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/4_1_cts.odb $(call stage_stamp,global_route,$(FLOW_DIR)/global_route.tcl $(ESTIMATE_RULES_TCL) $(CORNER_SCRIPTS))
	$(call corner_stage,global_route)

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_1_grt.odb $(call stage_stamp,detail_route,$(FLOW_DIR)/detail_route.tcl $(CORNER_SCRIPTS))
	$(call corner_stage,detail_route)

$(RESULTS_DIR)/5_3_repair.odb: $(RESULTS_DIR)/5_2_route.odb $(call stage_stamp,route_repair,$(FLOW_DIR)/route_repair.tcl $(CORNER_SCRIPTS))
	$(call corner_stage,route_repair)

$(RESULTS_DIR)/6_final.odb $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).sdc \
  $(foreach corner,ss tt ff,$(FINAL).$(corner).spef) &: \
  $(RESULTS_DIR)/5_3_repair.odb $(call stage_stamp,finish,$(FLOW_DIR)/finish.tcl $(CORNER_SCRIPTS))
	$(call corner_stage,finish)

# GDS
# The macros have no layout in the kit and stay empty cells
KLAYOUT ?= klayout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

# $(call stream_gds,DEF,GDS,LOG)
define stream_gds
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds_merge.py -rd def_file=$(1) -rd design=$(DESIGN_NAME) \
	  -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$(2) > $(3) 2>&1 \
	  || { tail -n 20 $(3); rm -f $(2); exit 1; }
	@tail -n 1 $(3)
endef

$(FINAL).gds: $(FINAL).def $(call stage_stamp,gds,$(FLOW_DIR)/gds_merge.py)
	$(call stream_gds,$(FINAL).def,$@,$(LOG_DIR)/gds.log)

# ECO
# A round of repair on the routed database, read with the final SPEF unless
# ECO_SPEF names sign-off's, into a database and views of its own
export ECO_DIR ?= $(PNR_DIR)/eco
export ECO_SPEF ?= $(FINAL).ss.spef
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= $(HOLD_MARGIN)
ECO := $(ECO_DIR)/$(DESIGN_NAME)

$(ECO).def: $(RESULTS_DIR)/6_final.odb $(call stage_stamp,eco,$(FLOW_DIR)/eco.tcl $(CORNER_SCRIPTS))
	$(call corner_stage,eco)

$(ECO).gds: $(ECO).def $(call stage_stamp,gds,$(FLOW_DIR)/gds_merge.py)
	$(call stream_gds,$(ECO).def,$@,$(LOG_DIR)/eco_gds.log)

# Hand-off views
$(FINAL).lef: $(RESULTS_DIR)/6_final.odb $(call stage_stamp,abstract,$(FLOW_DIR)/abstract.tcl)
	$(call pnr_stage,abstract)

# Each timing view is written in a session with its corner alone
VIEW_CORNERS := ss:slow tt:typical ff:fast
$(foreach view,$(VIEW_CORNERS),$(eval $(FINAL).$(firstword $(subst :, ,$(view))).lib: PNR_CORNERS = $(lastword $(subst :, ,$(view)))))

$(FINAL).%.lib: $(RESULTS_DIR)/6_final.odb $(FINAL).%.spef $(call stage_stamp,views,$(FLOW_DIR)/views.tcl $(CORNER_SCRIPTS))
	$(call corner_stage,views)
	@mv $(LOG_DIR)/views.log $(LOG_DIR)/views_$*.log

HANDOFF := $(FINAL).gds $(FINAL).lef $(foreach corner,ss tt ff,$(FINAL).$(corner).lib $(FINAL).$(corner).spef) \
  $(FINAL).v $(FINAL).sdc

# Clock skew and SLVT share, which sign-off does not measure
# CHECK_LAYOUT names the layout under test, the base's by default.
CHECK_LAYOUT ?= $(FINAL)
SKEW_LIMIT_PS ?= 80
SKEW_SDC ?= constraints/txg_func.sdc
SKEW_CORNERS := SS:LIB_FILES TT:TYPICAL_LIB_FILES FF:FAST_LIB_FILES

check-skew: $(CHECK_LAYOUT).def $(foreach corner,ss tt ff,$(CHECK_LAYOUT).$(corner).spef)
	@mkdir -p $(REPORTS_DIR); pids=""; \
	for entry in $(SKEW_CORNERS); do \
	  corner=$${entry%%:*}; libs=$${entry#*:}; lower=$$(echo $$corner | tr A-Z a-z); \
	  SKEW_DEF=$(CHECK_LAYOUT).def SKEW_SPEF=$(CHECK_LAYOUT).$$lower.spef SKEW_SDC=$(SKEW_SDC) SKEW_CORNER=$$corner \
	  SKEW_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" SKEW_LIBS="$$(printenv $$libs) $(MACRO_LIBS)" \
	  SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) $(OPENROAD) -no_init -exit scripts/report_clock_skew.tcl \
	    > $(REPORTS_DIR)/skew_$$lower.txt 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in ss tt ff; do grep -E '^(PASS|FAIL) skew|^Error' $(REPORTS_DIR)/skew_$$corner.txt \
	  || { echo "skew check at $$corner gave no verdict"; failed=1; }; done; \
	exit $$failed

check-slvt: $(CHECK_LAYOUT).v
	python3 scripts/count_slvt.py $(CHECK_LAYOUT).v

# The bad cases must fail, each on its own fault and not by crashing
check-skew-bad: $(FINAL).def
	@mkdir -p $(REPORTS_DIR)
	! SKEW_DEF=$(FINAL).def SKEW_SPEF=$(FINAL).ss.spef SKEW_SDC=$(SKEW_SDC) SKEW_CORNER=SS \
	  SKEW_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" SKEW_LIBS="$(LIB_FILES) $(MACRO_LIBS)" \
	  SKEW_LIMIT_PS=20 $(OPENROAD) -no_init -exit scripts/report_clock_skew.tcl > $(REPORTS_DIR)/skew_bad_limit.txt 2>&1
	@grep -q '^FAIL skew' $(REPORTS_DIR)/skew_bad_limit.txt || { echo "tight limit not caught"; exit 1; }
	! SKEW_DEF=tests/cases/skew_detour.def SKEW_SDC=tests/cases/skew_detour.sdc SKEW_CORNER=SS \
	  SKEW_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" SKEW_LIBS="$(LIB_FILES) $(MACRO_LIBS)" SKEW_RC=$(SET_RC_TCL) \
	  SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) $(OPENROAD) -no_init -exit scripts/report_clock_skew.tcl > $(REPORTS_DIR)/skew_bad_detour.txt 2>&1
	@grep -q '^FAIL skew' $(REPORTS_DIR)/skew_bad_detour.txt || { echo "detoured sink not caught"; exit 1; }
	@echo "report_clock_skew fails both bad cases"

check-slvt-bad:
	! python3 scripts/count_slvt.py tests/cases/slvt_over.v
	! python3 scripts/count_slvt.py tests/cases/slvt_unparsed.v
	python3 scripts/count_slvt.py tests/cases/slvt_under.v
	@echo "count_slvt fails both bad cases"

# Figures of the stages after placement
pnr-summary:
	@for stage in 4_1_cts 5_1_global 5_2_route 5_3_repair 6_final; do \
	  cat $(REPORTS_DIR)/$${stage}_timing.txt 2>/dev/null || echo "$$stage not run"; done
	@grep -h "gcell edges over\|router violations\|^Design area" \
	  $(foreach stage,cts global_route detail_route route_repair finish,$(LOG_DIR)/$(stage).log) 2>/dev/null || true
	@cat $(LOG_DIR)/*.time 2>/dev/null || true

.PHONY: pnr-cts pnr-grt pnr-route pnr-final pnr-gds pnr-eco pnr-views pnr-summary check-skew check-slvt \
  check-skew-bad check-slvt-bad
pnr-cts: $(RESULTS_DIR)/4_1_cts.odb
pnr-grt: $(RESULTS_DIR)/5_1_grt.odb
pnr-route: $(RESULTS_DIR)/5_2_route.odb
pnr-final: $(FINAL).def
pnr-gds: $(FINAL).gds
pnr-eco: $(ECO).def $(ECO).gds
pnr-views: $(HANDOFF)
