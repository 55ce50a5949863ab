# Testbench: simulator build and every run of design.json

TB_DIR ?= build/tb
TB_FILES := tb/txg_tb_pkg.sv tb/txg_tb_memory.sv tb/txg_tb_iommu.sv tb/txg_tb_sink.sv tb/txg_tb.sv
TB_HEADERS := tb/txg_tb_tests.svh tb/txg_tb_mutant_tests.svh
TB_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  $(wildcard rtl/models/*.sv) $(wildcard tb/cells/*.sv)
TB_BINARY := $(TB_DIR)/obj/Vtxg_tb
TB_PERIOD_NS ?= 0.943
TB_THREADS ?= 4

# One word a run, with commas for the spaces between its plusargs
TB_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") \
  for p in json.load(open("design.json"))["bench"]["plusargs"]))')

$(TB_BINARY): $(call content_stamp,$(TB_DIR)/.inputs,bench,$(TB_FILES) $(TB_HEADERS) $(TB_RTL) design.json tools/tools.mk)
	mkdir -p $(TB_DIR)
	$(call build_bench,$(TB_DIR)/obj,Vtxg_tb,$(TB_THREADS),$(TB_RTL) $(TB_FILES)) \
	  > $(TB_DIR)/build.log 2>&1 || { grep -m 20 -i error $(TB_DIR)/build.log; exit 1; }

# A run passes only when its last line is BENCH PASS. The simulator's own
# closing lines, which start with "- ", are not the bench's.
.PHONY: bench
bench: $(TB_BINARY)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  arguments=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '_-'); \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) $$arguments +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(awk "BEGIN { print $$end - $$start }"); \
	  last=$$(grep -v '^- ' $(TB_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_DIR)/$$name.log; then \
	    printf '%-28s pass  %6.2f s\n' "$$arguments" $$seconds; \
	  else \
	    printf '%-28s FAIL  %6.2f s  (%s)\n' "$$arguments" $$seconds $(TB_DIR)/$$name.log; \
	    grep -m 5 ERROR $(TB_DIR)/$$name.log; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $(TB_DIR)/$$name.log | sed 's/^/    /'; \
	done; \
	exit $$failed
