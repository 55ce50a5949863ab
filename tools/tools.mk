# Tools of the flow and their common options

THREADS ?= 4

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl

# $(call synthesize,OUT_DIR,MACRO_LIB_DIR,RTL_FILES)
synthesize = $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(WALKERS) $(THREADS) $(2) $(3)

# Layout, on OpenROAD's commands and variables
PNR := laypnr
PNR_FLAGS := -no_init -no_splash -threads $(THREADS) -exit

# Hold repair pads only the ends under the flow's margin. By default the
# router also keeps slack in hand at ends that already meet it, which at
# route repair of release 1.0 gave 2,162 buffers for 15 ends under the margin.
export HOLD_REPAIR_ARGS := -hold_missed_only

# Global-route estimates from the extraction rules
# Priced by the platform's wire values alone, the global routes of the clock
# trunks read about 35 ps more latency at FF than the extracted routes, and
# hold repaired at the clock-tree stage was repaired again there.
export ESTIMATE_RULES_TCL := tools/estimate_rules.tcl

# Simulation
SIMULATOR := poppy
SIMULATE := $(SIMULATOR) sim

# $(call simulate_bench,FILE_LIST,TOP,ARGUMENTS)
simulate_bench = $(SIMULATE) -f $(1) --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS) $(3)
SIMULATE_NO_ASSERT := --no-assert

# Testbench build, with the simulator's Verilator interface
# $(call build_bench,OBJ_DIR,BINARY,THREADS,FILES)
build_bench = $(SIMULATOR) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(3) \
  --top-module txg_tb -Itb -Mdir $(1) -o $(2) $(4)

# Cell models from Liberty, for the netlist checks
LIBERTY_MODELS := tools/liberty_models.sh

# Equivalence
EQUIVALENCE := eqcheck
EQUIVALENCE_FLAGS := --threads $(THREADS)
