# Ibar-ICF build and check targets; build/ holds every result
SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: ci bench mutants four-state cases model-selftest model early signoff views clean

include flow/flow.mk

# quick checks for every landing
ci:
	bash scripts/ci.sh

bench:
	$(SIGNOFF) run signoff/ibar_icf.toml --only lock,design,bench --out build/check/bench_top
	$(SIGNOFF) run signoff/icf_partition.toml --only lock,design,bench --out build/check/bench_part

mutants:
	$(SIGNOFF) run signoff/ibar_icf.toml --only lock,design,bench,mutants -j $(JOBS) --out build/check/mutants_top

four-state:
	bash tb/four_state/run.sh

cases:
	python3 model/gen_cases.py

model-selftest:
	python3 -m model.selftest

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi model

# full rebuild of every level, then sign-off
signoff: part-route top-route
	$(SIGNOFF) run signoff/icf_partition.toml -j $(JOBS)
	$(SIGNOFF) run signoff/ibar_icf.toml -j $(JOBS)

clean:
	rm -rf build/flow build/check build/signoff
