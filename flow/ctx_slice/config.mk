PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ctx_slice
export PLATFORM = asap7

LIVE_QUEUE_DEPTH ?= 12

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LIVE_QUEUE_DEPTH $(LIVE_QUEUE_DEPTH)
export SDC_FILE = $(PROJECT_DIR)/constraints/ctx_slice.func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
