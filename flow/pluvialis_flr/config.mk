PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = pluvialis_flr
export PLATFORM = asap7

LIVE_QUEUE_DEPTH ?= 12

# Synthesis. The slice is a black box from its Liberty view, which the
# frontend takes as the module, so the slice's RTL is left out here; its
# LIVE_QUEUE_DEPTH is the one the slice was built with.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LIVE_QUEUE_DEPTH $(LIVE_QUEUE_DEPTH)
export SDC_FILE = $(PROJECT_DIR)/constraints/pluvialis_flr.func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# memories and the placed slice
SLICE_VIEWS = $(PROJECT_DIR)/build/ctx_slice/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(SLICE_VIEWS)/ctx_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(SLICE_VIEWS)/ctx_slice_slow.lib
