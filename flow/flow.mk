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
export CORE_UTILIZATION := 52
export CORE_ASPECT_RATIO := 0.625
export CORE_MARGIN := 2.16
export PLACE_SITE := asap7sc7p5t
export MACRO_ROWS_HALO_X := 2
export MACRO_ROWS_HALO_Y := 2
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE := 25
export IO_PLACER_H := M4 M6
export IO_PLACER_V := M3 M5
export NOC_LAYER := M7
export NOC_TRACK_STEP := 3

# Scan
export SCAN_CHAINS := 16
export SCAN_EXCLUDE_CLOCKS := jtag_tck

# Placement
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export PLACE_DENSITY := 0.62

# Stages
PNR_SCRIPTS := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/flow.mk
FLOORPLAN_SCRIPTS := $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/grid.tcl

define pnr_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(PNR) $(PNR_FLAGS) $(FLOW_DIR)/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(RESULTS_DIR)/2_1_floorplan.odb: $(PNR_NETLIST) $(PNR_SDC) $(PNR_SCRIPTS) $(FLOORPLAN_SCRIPTS)
	$(call pnr_stage,floorplan)

$(RESULTS_DIR)/2_2_scan.odb: $(RESULTS_DIR)/2_1_floorplan.odb $(FLOW_DIR)/scan_swap.tcl
	$(call pnr_stage,scan_swap)

$(RESULTS_DIR)/3_1_global.odb: $(RESULTS_DIR)/2_2_scan.odb $(FLOW_DIR)/global_place.tcl
	$(call pnr_stage,global_place)

$(RESULTS_DIR)/3_2_stitch.odb: $(RESULTS_DIR)/3_1_global.odb $(FLOW_DIR)/scan_stitch.tcl
	$(call pnr_stage,scan_stitch)

$(RESULTS_DIR)/3_3_repair.odb: $(RESULTS_DIR)/3_2_stitch.odb $(FLOW_DIR)/repair.tcl
	$(call pnr_stage,repair)

$(RESULTS_DIR)/3_4_place.odb: $(RESULTS_DIR)/3_3_repair.odb $(FLOW_DIR)/detail_place.tcl
	$(call pnr_stage,detail_place)

# The clock tree stage reads 3_4_place.odb, routing 4_cts.odb, and an ECO
# starts from the routed database.

.PHONY: pnr-floorplan pnr-global pnr-place pnr-picture pnr-ci check-floorplan check-floorplan-placed \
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
