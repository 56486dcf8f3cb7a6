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
