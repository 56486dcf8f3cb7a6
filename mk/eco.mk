# The ECO's sources are a copy of the frozen RTL, bench and models with the
# patches of eco/ applied, so the frozen tree still rebuilds its database.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_COPIED := $(sort $(shell find rtl tb models -type f))

# name order puts each RTL patch ahead of its bench patch
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_BUILD)/stamps/source.hash: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_BUILD)/patched.txt: $(ECO_BUILD)/stamps/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb models $(ECO_SOURCE)
	for file in $(ECO_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(CURDIR)/$$file || exit 1; done
	printf '%s\n' $(ECO_PATCHES) > $@

# Synthesis of the copy by the top's own configuration, with only the RTL
# taken from the copy. The copy's files are listed by the shell when a recipe
# runs, since they do not exist when make reads this file.
ECO_SYNTH_RTL = $(ECO_SOURCE)/rtl/common/*.sv $(ECO_SOURCE)/rtl/top/*.sv
ECO_SYNTH_INPUTS = flow/pluvialis_flr/config.mk $(filter-out rtl/%,$(SYNTH_INPUTS_pluvialis_flr))

eco_orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pluvialis_flr/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs \
  RESULTS_DIR=$(CURDIR)/$(ECO_BUILD)/orfs/results \
  LOG_DIR=$(CURDIR)/$(ECO_BUILD)/orfs/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO_BUILD)/orfs/reports \
  OBJECTS_DIR=$(CURDIR)/$(ECO_BUILD)/orfs/objects \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  LIVE_QUEUE_DEPTH=$(LIVE_QUEUE_DEPTH) \
  NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$$(echo $(addprefix $(CURDIR)/,$(ECO_SYNTH_RTL)))"

# the copy's RTL alone, so that a bench patch does not start synthesis
$(ECO_BUILD)/stamps/synth.hash: $(ECO_BUILD)/patched.txt $(ECO_SYNTH_INPUTS) FORCE
	$(call content_stamp,$(ECO_SYNTH_RTL) $(ECO_SYNTH_INPUTS),$(SYNTH_DONT_USE) LIVE_QUEUE_DEPTH=$(LIVE_QUEUE_DEPTH))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth.hash
	$(eco_orfs) clean_synth
	$(eco_orfs) synth
	cp $(ECO_BUILD)/orfs/results/1_2_yosys.v $@

eco-source: $(ECO_BUILD)/patched.txt
eco-synth: $(ECO_BUILD)/synth.v
.PHONY: eco-source eco-synth

# The layout ECO edits the routed top in place of a new run of the flow. Its
# thread count is pinned, since routing repeats exactly only at a fixed count.
ECO_THREADS := 4
ECO_LAYOUT_INPUTS := eco/underflow_func.tcl flow/scripts/open.tcl flow/pluvialis_flr/settings.tcl \
  flow/pluvialis_flr/route_settings.tcl $(wildcard constraints/pluvialis_flr.*.sdc)

$(ECO_BUILD)/stamps/layout.hash: build/pluvialis_flr/stamps/final.hash $(ECO_LAYOUT_INPUTS) FORCE
	$(call content_stamp,build/pluvialis_flr/stamps/final.hash $(ECO_LAYOUT_INPUTS))

# The layout stage of release 1.3, unchanged, writes to a folder of its own.
ECO_STAGE := $(ECO_BUILD)/stage
$(ECO_STAGE)/final.odb: $(ECO_BUILD)/stamps/layout.hash build/pluvialis_flr/final.odb
	@mkdir -p $(ECO_STAGE)/logs
	set -o pipefail; set -a; . build/pluvialis_flr/flow.env; set +a; \
	  FLOW_LEVEL=pluvialis_flr FLOW_BUILD=$(ECO_STAGE) FLOW_THREADS=$(ECO_THREADS) FLOW_DESIGN=pluvialis_flr \
	  ECO_START=build/pluvialis_flr/final.odb \
	  openroad -no_init -no_splash -exit eco/underflow_func.tcl 2>&1 | tee $(ECO_STAGE)/logs/underflow_func.log

# The timing repair after it (release 1.4): the new registers' clock leaf and
# hold. Its output is the ECO'd top. Its thread count is pinned as well.
ECO_REPAIR_THREADS := 8
ECO_REPAIR_INPUTS := eco/timing_repair.tcl flow/scripts/open.tcl flow/pluvialis_flr/settings.tcl \
  flow/pluvialis_flr/route_settings.tcl $(wildcard constraints/pluvialis_flr.*.sdc)

$(ECO_BUILD)/stamps/repair.hash: $(ECO_BUILD)/stamps/layout.hash $(ECO_REPAIR_INPUTS) FORCE
	$(call content_stamp,$(ECO_BUILD)/stamps/layout.hash $(ECO_REPAIR_INPUTS))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/repair.hash $(ECO_STAGE)/final.odb build/pluvialis_flr/final.odb
	@mkdir -p $(ECO_BUILD)/logs
	set -o pipefail; set -a; . build/pluvialis_flr/flow.env; set +a; \
	  FLOW_LEVEL=pluvialis_flr FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(ECO_REPAIR_THREADS) FLOW_DESIGN=pluvialis_flr \
	  ECO_START=$(ECO_STAGE)/final.odb ECO_SPEF=$(ECO_STAGE)/final.spef ECO_BASE=build/pluvialis_flr/final.odb \
	  openroad -no_init -no_splash -exit eco/timing_repair.tcl 2>&1 | tee $(ECO_BUILD)/logs/timing_repair.log

$(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

# GDS from the ECO's DEF, merged with the slices' layout as the top's is
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb build/ctx_slice/final.gds
	mkdir -p $(ECO_BUILD)/orfs/logs
	$(eco_orfs) do-gds GDS_ALLOW_EMPTY='$(GDS_EMPTY_pluvialis_flr)' ADDITIONAL_GDS='$(GDS_MACROS_pluvialis_flr)'
	cp $(ECO_BUILD)/orfs/results/6_final.gds $@

eco-layout: $(ECO_BUILD)/final.gds
.PHONY: eco-layout
