SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_CORES ?= 8

include flow/pim_lane.mk
include flow/valongo_pim.mk

.PHONY: ci model-test cases-check xcheck bench coverage mutants early signoff clean

# CI
# The README's test command. Functional checks, the lane through global placement and the top's synthesis run
# side by side; each writes its own log under build/ci.
ci:
	scripts/ci.sh

# MODEL AND CASES
model-test:
	$(PYTHON) model/pim_model.py

# The committed cases must be what the generator writes now.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) tests/cases/gen_cases.py --out build/cases
	diff -r -x gen_cases.py -x __pycache__ tests/cases build/cases

xcheck:
	scripts/xcheck.sh

# FUNCTION AT BOTH LEVELS
bench:
	signoff run signoff/valongo_pim.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_valongo_pim
	signoff run signoff/pim_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_pim_lane

coverage:
	signoff run signoff/valongo_pim.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage_valongo_pim
	signoff run signoff/pim_lane.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage_pim_lane

mutants:
	signoff run signoff/valongo_pim.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants_valongo_pim

# EARLY CONSTRAINT CHECKS
early: pim_lane-gpl valongo_pim-synth
	signoff run signoff/pim_lane.toml -j $(SIGNOFF_CORES) --early $(PIM_LANE_BUILD)/3_1_global_place.odb --out build/signoff/early_pim_lane
	signoff run signoff/valongo_pim.toml -j $(SIGNOFF_CORES) --early $(VALONGO_PIM_BUILD)/1_synth.v --out build/signoff/early_valongo_pim

clean:
	rm -rf build/*
