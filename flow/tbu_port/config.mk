# tbu_port synthesis

export PLATFORM = asap7
export DESIGN_NAME = tbu_port
export DESIGN_NICKNAME = tbu_port

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources
TBU_PORT_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv) \
                $(wildcard $(PROJECT_ROOT)/rtl/mem/*.sv) \
                $(wildcard $(PROJECT_ROOT)/rtl/port/*.sv)
export VERILOG_FILES = $(sort $(TBU_PORT_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tbu_port.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros as black boxes
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Map at the slow corner. LVT comes first, so flops and tie cells are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map gates without the full adders and without ABC's generic pass in
# synth; both slowed the slow-corner paths.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# Flatten, with the wrappers' names kept in the instance paths
export SYNTH_HIERARCHICAL ?= 0

# Route the partition on M1 to M6; its M6 straps are the power pins
export MAX_ROUTING_LAYER = M6
