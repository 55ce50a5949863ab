# Protocol models and reference-model cases

MODEL_BUILD := build/model
MODEL_RUNS := ring_2 ring_1 walker walker_budget walker_invalidate
export MODEL_THREADS := 4
export MODEL_TIMEOUT := 300

.PHONY: model model-mutants cases cases-update

model:
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  model/check.sh $(MODEL_BUILD) $$run || status=1; \
	done; \
	exit $$status

# Each mutant breaks one rule of the plan, so its run must fail
model-mutants:
	@status=0; \
	while IFS='	' read -r name run mutation; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  model/check.sh $(MODEL_BUILD) $$run "$$name" "$$mutation" || status=1; \
	done < model/mutants.txt; \
	exit $$status

cases:
	python3 model/test_txg_model.py
	python3 model/txg_model.py check tests/cases/*.json

cases-update:
	python3 model/txg_model.py generate tests/cases/*.json
