# khamsin_tbu synthesis

export PLATFORM = asap7
export DESIGN_NAME = khamsin_tbu
export DESIGN_NICKNAME = khamsin_tbu

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/tbu_port

# Sources. The partition's RTL stays out and tbu_port comes from its Liberty
# view: with the RTL read too, slang's black box gave each instance a
# parameter that the Liberty cell lacks, and the hierarchy check stopped.
KHAMSIN_TBU_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv) \
                   $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export VERILOG_FILES = $(sort $(KHAMSIN_TBU_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/khamsin_tbu.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Partition abstract and the macros inside it
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PARTITION_VIEWS)/tbu_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PARTITION_VIEWS)/tbu_port_slow.lib

# Map as for the partition
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL ?= 0

# Keep each column node whole through synthesis (the build flattens the
# netlist afterwards). Flattened at once, the hub's arbiters absorbed the
# columns' FIFO read multiplexers, so every FIFO entry of every column ran
# to the hub along the 11.88 um middle channel, and global routing of the
# top overflowed there.
export SYNTH_KEEP_MODULES = $(foreach c,0 1 2 3,tbu_column$$khamsin_tbu.u_column$(c)) \
  $(foreach unit,miss_arbiter fill_distribution update_sequencer fault_log bist_control command_bridge ring_node,\
  tbu_$(unit)$$khamsin_tbu.u_$(unit))

# Route the top on M1 to M7; M8 and M9 carry power
export MAX_ROUTING_LAYER = M7
