FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
LIVE_QUEUE_DEPTH ?= 12

# flops map to DFFHQN, whose scan twin is SDFH
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

FLOW_STEPS := 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_pdn 3_1_global 3_2_repair 3_3_detail \
  4_1_cts 4_2_repair 4_3_shift 5_1_global_route 5_2_detail_route 5_3_eco final
# the top repairs the shift mode's hold again after routing
FLOW_STEPS_ctx_slice := $(FLOW_STEPS)
FLOW_STEPS_pluvialis_flr := $(filter-out final,$(FLOW_STEPS)) 5_4_shift_eco final
STEP_SCRIPT_2_1_floorplan = flow/$(1)/floorplan.tcl
STEP_SCRIPT_2_2_macros = flow/$(1)/macros.tcl
STEP_SCRIPT_2_3_pins = flow/$(1)/pins.tcl
STEP_SCRIPT_2_4_taps = flow/scripts/taps.tcl
STEP_SCRIPT_2_5_pdn = flow/$(1)/pdn.tcl
STEP_SCRIPT_3_1_global = flow/scripts/global_place.tcl
STEP_SCRIPT_3_2_repair = flow/scripts/repair_design.tcl
STEP_SCRIPT_3_3_detail = flow/scripts/detail_place.tcl
STEP_SCRIPT_4_1_cts = flow/scripts/cts.tcl
STEP_SCRIPT_4_2_repair = flow/scripts/cts_repair.tcl
STEP_SCRIPT_4_3_shift = flow/scripts/shift_hold.tcl
STEP_SCRIPT_5_1_global_route = flow/scripts/global_route.tcl
STEP_SCRIPT_5_2_detail_route = flow/scripts/detail_route.tcl
STEP_SCRIPT_5_3_eco = flow/scripts/eco.tcl
STEP_SCRIPT_5_4_shift_eco = flow/scripts/shift_eco.tcl
STEP_SCRIPT_final = flow/scripts/final.tcl

# settings of the stages from the clock tree on, and the scripts that a stage sources
LATE_STEPS := 4_1_cts 4_2_repair 4_3_shift 5_1_global_route 5_2_detail_route 5_3_eco 5_4_shift_eco final
STEP_SOURCES_4_1_cts = flow/scripts/clock_leaf_split.tcl flow/scripts/scan_reorder.tcl
STEP_SOURCES_5_4_shift_eco = flow/scripts/eco.tcl
step_settings = $(if $(filter $(2),$(LATE_STEPS)),flow/$(1)/route_settings.tcl) $(STEP_SOURCES_$(2)) \
  $(wildcard $(STEP_HOOKS_$(2)))
STEP_HOOKS_4_1_cts = flow/$(1)/cts_hook.tcl

# -j1: the stock Makefile builds 1_2_yosys.v and 1_2_yosys.sdc by one
# ungrouped rule, so under a parallel make two synthesis runs share mem.json
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  RESULTS_DIR=$(CURDIR)/build/$(1)/orfs/results \
  LOG_DIR=$(CURDIR)/build/$(1)/orfs/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/orfs/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(1)/orfs/objects \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  LIVE_QUEUE_DEPTH=$(LIVE_QUEUE_DEPTH) \
  NUM_CORES=$(FLOW_THREADS)

# A stamp holds the hash of a step's inputs and is rewritten only when that
# hash changes, so steps follow content rather than dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed inputs: $@"; fi
endef

define run_openroad
	@mkdir -p build/$(1)/logs
	set -o pipefail; set -a; . build/$(1)/flow.env; set +a; \
	  FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_DESIGN=$(1) $(4) \
	  openroad -no_init -no_splash -exit $(2) 2>&1 | tee build/$(1)/logs/$(3).log
endef

.PHONY: FORCE
FORCE:

# tool settings of a level, read from its ORFS configuration
ORFS_PRINTS := TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS WC_NLDM_LIB_FILES \
  BC_NLDM_LIB_FILES TC_NLDM_LIB_FILES PLATFORM_DIR PRIMARY_VT_TAG TAP_CELL_NAME

define level_rules
build/$(1)/stamps/config.hash: FORCE
	$$(call content_stamp,flow/$(1)/config.mk,$(SYNTH_DONT_USE))

build/$(1)/stamps/env.hash: build/$(1)/stamps/config.hash FORCE
	$$(call content_stamp,build/$(1)/stamps/config.hash,$$(subst ','"'"',$$(ENV_EDIT_$(1))))

build/$(1)/flow.env: build/$(1)/stamps/env.hash
	$$(call orfs,$(1)) $$(addprefix print-,$(ORFS_PRINTS)) \
	  | sed -n 's/^\([A-Z0-9_]*\): *\(.*\)$$$$/\1="\2"/p' \
	  | sed -e 's/^ADDITIONAL_LEFS=/MACRO_LEFS=/' -e 's/^ADDITIONAL_LIBS=/MACRO_LIBS=/' \
	    -e 's/^WC_NLDM_LIB_FILES=/SLOW_LIBS=/' -e 's/^BC_NLDM_LIB_FILES=/FAST_LIBS=/' \
	    -e 's/^TC_NLDM_LIB_FILES=/TYPICAL_LIBS=/' $$(ENV_EDIT_$(1)) > $$@.new
	mv $$@.new $$@

build/$(1)/stamps/synth.hash: build/$(1)/stamps/config.hash $$(SYNTH_INPUTS_$(1)) FORCE
	$$(call content_stamp,build/$(1)/stamps/config.hash $$(SYNTH_INPUTS_$(1)),LIVE_QUEUE_DEPTH=$$(LIVE_QUEUE_DEPTH))

build/$(1)/synth.v: build/$(1)/stamps/synth.hash
	$$(call orfs,$(1)) clean_synth
	$$(call orfs,$(1)) synth
	cp build/$(1)/orfs/results/1_2_yosys.v $$@

# the netlist's content, not the RTL's: a change that synthesizes to the same
# netlist (an assertion, a comment) stops at synthesis
build/$(1)/stamps/2_1_floorplan.hash: build/$(1)/stamps/config.hash build/$(1)/synth.v build/$(1)/flow.env $$(STEP_INPUTS_$(1)) FORCE
	$$(call content_stamp,build/$(1)/stamps/config.hash build/$(1)/synth.v build/$(1)/flow.env $$(STEP_INPUTS_$(1)) flow/$(1)/floorplan.tcl)

build/$(1)/2_1_floorplan.odb: build/$(1)/stamps/2_1_floorplan.hash
	$$(call run_openroad,$(1),flow/$(1)/floorplan.tcl,2_1_floorplan)

# GDS from the final DEF, merged with the cells' and macros' layouts by the stock flow
build/$(1)/final.gds: build/$(1)/final.odb
	mkdir -p build/$(1)/orfs/logs
	$$(call orfs,$(1)) do-gds GDS_ALLOW_EMPTY='$$(GDS_EMPTY_$(1))' ADDITIONAL_GDS='$$(GDS_MACROS_$(1))'
	cp build/$(1)/orfs/results/6_final.gds $$@

synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/2_5_pdn.odb
place-$(1): build/$(1)/3_3_detail.odb
cts-$(1): build/$(1)/4_3_shift.odb
route-$(1): build/$(1)/5_2_detail_route.odb
layout-$(1): build/$(1)/final.gds
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) layout-$(1)
endef

# one step after another, each stamp holding the one before it
define step_rules
build/$(1)/stamps/$(3).hash: build/$(1)/stamps/$(2).hash $$(call STEP_SCRIPT_$(3),$(1)) $$(call step_settings,$(1),$(3)) FORCE
	$$(call content_stamp,build/$(1)/stamps/$(2).hash $$(call STEP_SCRIPT_$(3),$(1)) $$(call step_settings,$(1),$(3)))

build/$(1)/$(3).odb: build/$(1)/stamps/$(3).hash build/$(1)/$(2).odb
	$$(call run_openroad,$(1),$$(call STEP_SCRIPT_$(3),$(1)),$(3))
endef

chain_rules = $(foreach i,$(shell seq 2 $(words $(FLOW_STEPS_$(1)))),\
  $(eval $(call step_rules,$(1),$(word $(shell expr $(i) - 1),$(FLOW_STEPS_$(1))),$(word $(i),$(FLOW_STEPS_$(1))))))

# slice
SYNTH_INPUTS_ctx_slice = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv)) constraints/ctx_slice.func.sdc
STEP_INPUTS_ctx_slice = flow/scripts/open.tcl flow/ctx_slice/settings.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/scan_stitch.tcl $(wildcard constraints/ctx_slice.*.sdc) constraints/port_reference.tcl

GDS_EMPTY_ctx_slice = fakeram.*

$(eval $(call level_rules,ctx_slice))
$(call chain_rules,ctx_slice)

# Slice views for the top, one corner a session. They come from the final
# slice; CI, which stops at placement, takes them from the placed slice.
SLICE_VIEW_STAGE ?= final
SLICE_VIEWS := build/ctx_slice/views/ctx_slice.lef \
  $(foreach corner,slow typical fast,build/ctx_slice/views/ctx_slice_$(corner).lib build/ctx_slice/views/ctx_slice_$(corner)_budget_max.lib build/ctx_slice/views/ctx_slice_$(corner)_budget_min.lib)

build/ctx_slice/stamps/views.hash: build/ctx_slice/stamps/$(SLICE_VIEW_STAGE).hash flow/scripts/views.tcl FORCE
	$(call content_stamp,build/ctx_slice/stamps/$(SLICE_VIEW_STAGE).hash flow/scripts/views.tcl,$(SLICE_VIEW_STAGE))

build/ctx_slice/views/ctx_slice.lef: build/ctx_slice/stamps/views.hash build/ctx_slice/$(SLICE_VIEW_STAGE).odb
	$(call run_openroad,ctx_slice,flow/scripts/views.tcl,views_slow,FLOW_CORNERS=slow FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE))
	$(call run_openroad,ctx_slice,flow/scripts/views.tcl,views_typical,FLOW_CORNERS=typical FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE))
	$(call run_openroad,ctx_slice,flow/scripts/views.tcl,views_fast,FLOW_CORNERS=fast FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE))

$(filter %.lib,$(SLICE_VIEWS)): build/ctx_slice/views/ctx_slice.lef

views-ctx_slice: $(SLICE_VIEWS)
.PHONY: views-ctx_slice

# top, with the slice from the budget copies of its views (flow/scripts/views.tcl),
# the max copy named and the min copy read with it (flow/pluvialis_flr/settings.tcl);
# each corner reads its own slice view
ENV_EDIT_pluvialis_flr = -e 's| [^ ]*/ctx_slice_slow.lib||' \
  -e 's@^\(\(SLOW\|TYPICAL\|FAST\)_LIBS\)="\(.*\)"$$@\1="\3 $(CURDIR)/build/ctx_slice/views/ctx_slice_\L\2\E_budget_max.lib"@'
SYNTH_INPUTS_pluvialis_flr = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) \
  constraints/pluvialis_flr.func.sdc build/ctx_slice/views/ctx_slice.lef
STEP_INPUTS_pluvialis_flr = flow/scripts/open.tcl flow/pluvialis_flr/settings.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/scan_stitch.tcl $(wildcard constraints/pluvialis_flr.*.sdc) constraints/port_reference.tcl build/ctx_slice/stamps/views.hash

# the slices' layout goes into the top's; the register files ship no layout
GDS_EMPTY_pluvialis_flr = fake.*
GDS_MACROS_pluvialis_flr = $(CURDIR)/build/ctx_slice/final.gds
build/pluvialis_flr/final.gds: build/ctx_slice/final.gds

$(eval $(call level_rules,pluvialis_flr))
$(call chain_rules,pluvialis_flr)

# slice to global placement, held to its constraints and floorplan
ci-place: build/ctx_slice/3_1_global.odb
	$(call run_openroad,ctx_slice,flow/scripts/ci_place.tcl,ci_place_func,CHECK_MODE=func)
	$(call run_openroad,ctx_slice,flow/scripts/ci_place.tcl,ci_place_shift,CHECK_MODE=shift)
.PHONY: ci-place

# placed databases held to the floorplan and scan targets, and the SLVT share
check-place-%: build/%/3_3_detail.odb
	CHECK_LEVEL=$* CHECK_DB=$< CHECK_PLACE_DB=build/$*/2_5_pdn.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	scripts/slvt_share build/$*/synth.v build/$*/3_3_detail.v
