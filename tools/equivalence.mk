# Equivalence of the netlists with the RTL, by eqcheck

EQUIV_DIR := build/equiv
EQUIV_WALL := 900
EQUIV_SYNTH_WALL := 300
EQUIV_LIBS = $(LIB_FILES) $(MACRO_LIBS)
PYTHON ?= python3
EQUIV_JOB := $(PYTHON) tools/equivalence_job.py

# Netlist of the stitched placement
$(EQUIV_DIR)/txg_stitch.v: $(RESULTS_DIR)/3_2_stitch.odb scripts/placed_netlist.tcl
	@mkdir -p $(dir $@)
	PLACED_DEF=$(RESULTS_DIR)/3_2_stitch.def PLACED_NETLIST=$@ $(PNR) $(PNR_FLAGS) scripts/placed_netlist.tcl \
	  > $@.log 2>&1 || { tail -n 20 $@.log; rm -f $@; exit 1; }

# $(call equivalence_inputs,JOB_DIR,NETLIST)
# The job reads its inputs from a folder below its own, by their real paths.
# The RTL ties the scan outputs to 0, while the netlists carry the chains
# there, so both sides lose them.
define equivalence_inputs
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@$(SYNTHESIS) ref --top txg -G WALKERS=$(WALKERS) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(1)/in/txg_ref_findings.txt -o $(1)/in/txg_ref.v $(RTL_FILES) \
	  > $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }
	@$(EQUIV_JOB) netlist $(2) $(1)/in/txg.v --top txg --port scan_out
endef

# $(call equivalence_job,JOB_DIR,WALL_SECONDS)
define equivalence_job
	@$(EQUIV_JOB) job --template tools/equivalence_job.yaml --work $(1) \
	  --reference $(1)/in/txg_ref.v --netlist $(1)/in/txg.v --hints $(SYN_DIR)/stages --top txg \
	  $(foreach lib,$(EQUIV_LIBS),--liberty $(lib)) --clock clk --clock apb_clk --clock jtag_tck \
	  --hold-low scan_en --threads $(THREADS) --wall $(2)
endef

# $(call equivalence_run,JOB_DIR,WALL_SECONDS)
# The outer time limit stops a checker that overruns its own budget.
equivalence_run = cd $(1) && cd "$$(pwd -P)" && \
  timeout $$(( $(2) + 120 )) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
  status=$$?; grep -h 'Verdict' run.log; echo "exit $$status"

.PHONY: equiv equiv-synth equiv-bad

# Stitched placement against the RTL, in CI
equiv: $(EQUIV_DIR)/txg_stitch.v $(SYN_DIR)/txg_synth.v | $(MACRO_LIBS)
	$(call equivalence_inputs,$(EQUIV_DIR)/stitch,$(EQUIV_DIR)/txg_stitch.v)
	$(call equivalence_job,$(EQUIV_DIR)/stitch,$(EQUIV_WALL))
	@$(call equivalence_run,$(EQUIV_DIR)/stitch,$(EQUIV_WALL)); test $$status = 0

# Synthesized netlist against the RTL
equiv-synth: $(SYN_DIR)/txg_synth.v | $(MACRO_LIBS)
	$(call equivalence_inputs,$(EQUIV_DIR)/synth,$(SYN_DIR)/txg_synth.v)
	$(call equivalence_job,$(EQUIV_DIR)/synth,$(EQUIV_SYNTH_WALL))
	@$(call equivalence_run,$(EQUIV_DIR)/synth,$(EQUIV_SYNTH_WALL)); test $$status = 0

# The stitched netlist with the driver of m_axis_tvalid turned into its
# complement must end as a difference (exit 1), not as a proof, no answer or
# a refusal
equiv-bad: $(EQUIV_DIR)/txg_stitch.v $(SYN_DIR)/txg_synth.v | $(MACRO_LIBS)
	$(call equivalence_inputs,$(EQUIV_DIR)/bad,$(EQUIV_DIR)/txg_stitch.v)
	@$(PYTHON) tests/change_gate.py $(EQUIV_DIR)/bad/in/txg.v $(EQUIV_DIR)/bad/in/txg.v --drives m_axis_tvalid
	$(call equivalence_job,$(EQUIV_DIR)/bad,$(EQUIV_WALL))
	@$(call equivalence_run,$(EQUIV_DIR)/bad,$(EQUIV_WALL)); \
	  test $$status = 1 || { echo "the changed netlist was not found different"; exit 1; }
