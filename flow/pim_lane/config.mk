PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export DESIGN_NAME = pim_lane
export DESIGN_NICKNAME = pim_lane
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/pim_pkg.sv \
                        $(filter-out $(PROJECT_ROOT)/rtl/pim_pkg.sv, $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/pim_lane.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
# The slow corner's Liberty drives mapping; the platform's default is the fast one.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS ?=
export SYNTH_HIERARCHICAL ?= 0
export SKIP_REPORT_METRICS = 1
