SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_CORES ?= 8

include flow/pim_lane.mk
include flow/valongo_pim.mk

.PHONY: ci model-test cases-check xcheck reset-race bench coverage mutants early signoff clean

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

reset-race:
	scripts/reset_race.sh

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

# SCAN SHIFT
# LEVEL picks one level (pim_lane or valongo_pim) and NETLIST its netlist. Without LEVEL both levels run on
# build/<level>/final.v, and the top always takes its lanes from LANE_NETLIST.
.PHONY: scan-shift
LEVEL ?=
NETLIST ?=
LANE_NETLIST ?= build/pim_lane/final.v
scan-shift:
	for level in $(if $(LEVEL),$(LEVEL),pim_lane valongo_pim); do \
	  LANE_NETLIST=$(LANE_NETLIST) PYTHON=$(PYTHON) scripts/scan_shift.sh $$level $(NETLIST) || exit 1; \
	done

# SIGN-OFF
# Every level to GDS, the sign-off command at both levels and the project's own checks. It takes hours and
# runs outside CI, from a clean checkout.
signoff:
	scripts/signoff.sh

clean:
	rm -rf build/*

# BUS STAGES AND FLAT TIMING
BUS_TOP_NETLIST ?= build/valongo_pim/final.v
BUS_LANE_NETLIST ?= build/pim_lane/final.v

.PHONY: bus-stages flat-timing

bus-stages:
	$(PYTHON) scripts/bus_stages.py --top $(BUS_TOP_NETLIST) --lane $(BUS_LANE_NETLIST)

# One OpenSTA session for each corner and mode. All four run before the target fails.
FLAT_TOP_NETLIST ?= build/valongo_pim/final.v
FLAT_LANE_NETLIST ?= build/pim_lane/final.v
FLAT_TOP_SPEF ?= build/valongo_pim/final.spef
FLAT_LANE_SPEF ?= build/pim_lane/final.spef
FLAT_NO_PARASITICS ?= 0
FLAT_TIMING_OUT ?= build/flat_timing

flat-timing:
	@status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    out=$(FLAT_TIMING_OUT)/$${corner}_$${mode}; \
	    mkdir -p $$out; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$$out FLAT_NO_PARASITICS=$(FLAT_NO_PARASITICS) \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	      FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	      sta -no_init -exit scripts/flat_timing.tcl > $$out/sta.log 2>&1 || status=1; \
	    grep -E '^(NOTE|ERROR|FAIL|FLAT TIMING|annotation|setup|hold|into|out of|slew|port group|port extent|u_lane|top reg|clock arr)' $$out/sta.log; \
	  done; \
	done; \
	exit $$status

# FINAL TARGET CHECKS
# The floorplan targets again on the routed databases, then the targets that need the routing, the clock
# trees and the parasitics. Every check runs before the target fails.
.PHONY: check-final ir-share

check-final:
	@status=0; \
	LANE_DB=$(PIM_LANE_BUILD)/final.odb $(PIM_LANE_OPENROAD) $(PIM_LANE_FLOW)/check_targets.tcl || status=1; \
	$(PIM_LANE_OPENROAD) $(PIM_LANE_FLOW)/check_final.tcl || status=1; \
	(export CHECK_DB=$(VALONGO_PIM_BUILD)/final.odb && $(VALONGO_PIM_OPENROAD) $(VALONGO_PIM_FLOW)/check_targets.tcl) || status=1; \
	($(VALONGO_PIM_OPENROAD) $(VALONGO_PIM_FLOW)/check_final.tcl) || status=1; \
	exit $$status

ir-share:
	$(PYTHON) scripts/ir_share.py
