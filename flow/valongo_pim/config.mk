export DESIGN_NAME = valongo_pim
export DESIGN_NICKNAME = valongo_pim
export PLATFORM = asap7

PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
LANE_VIEWS ?= $(PROJECT_DIR)/build/pim_lane/views

# RTL
# The make rules pass the top's own files in TOP_RTL. The lane is hardened and comes in as a macro.
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/valongo_pim.sdc

# LANE MACRO
export ADDITIONAL_LEFS = $(LANE_VIEWS)/pim_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/pim_lane_slow.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 0
# Synthesis merges the broadcast stations' equal command registers. A keep on one register per
# station (743a893) spread the register clock to 101 ps at the tree and left 125 detoured nets at
# global route, and the setup path it was for is mended by the ECO stage's swaps, so there is none
# (runs/valongo_pim/crossing.rst).

# The stock adder map builds the 32-bit status counters as ripple chains of half adders, about 1.4 ns
# at the slow corner. Without it ABC maps them with carry lookahead.
export ADDER_MAP_FILE :=
