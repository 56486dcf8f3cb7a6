# Views of both levels for chip integration, from the final databases and
# sign-off's parasitics, each Liberty corner in a session of its own
HANDOFF := build/handoff
PYTHON_EXE ?= python3
HANDOFF_LEVELS := ctx_slice pluvialis_flr
HANDOFF_CORNERS := slow typical fast
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_typical := TT
SIGNOFF_CORNER_fast := FF

# each mode's files in the order that signoff/LEVEL.toml reads them
HANDOFF_MODES := func shift
HANDOFF_SDC_ctx_slice_func := constraints/ctx_slice.func.sdc constraints/ctx_slice.scan.sdc
HANDOFF_SDC_ctx_slice_shift := constraints/ctx_slice.shift.sdc constraints/ctx_slice.scan.sdc
HANDOFF_SDC_pluvialis_flr_func := constraints/pluvialis_flr.func.sdc constraints/pluvialis_flr.scan.sdc
HANDOFF_SDC_pluvialis_flr_shift := constraints/pluvialis_flr.shift.sdc constraints/pluvialis_flr.scan.sdc

# Each level's final database and sign-off run. Release 1.3 delivers the
# ECO'd top, with the name and ports of the top.
HANDOFF_BUILD_ctx_slice := build/ctx_slice
HANDOFF_BUILD_pluvialis_flr := build/eco
HANDOFF_SIGNOFF_ctx_slice := $(SIGNOFF_OUT)/ctx_slice
HANDOFF_SIGNOFF_pluvialis_flr := $(SIGNOFF_OUT)/pluvialis_flr_eco

# the top is modelled with the slice's hand-off view of the same corner
HANDOFF_SLICE_pluvialis_flr = $(HANDOFF)/ctx_slice/ctx_slice_$(1).lib

define handoff_corner_rules
$(HANDOFF_SIGNOFF_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef: $(HANDOFF_BUILD_$(1))/final.odb
	@echo "$$@ is missing or older than $$<: run make signoff first" >&2; exit 1

$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF_SIGNOFF_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_$(2).lib: $(HANDOFF_BUILD_$(1))/final.odb $(HANDOFF_SIGNOFF_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef \
  scripts/handoff_views.tcl $(wildcard constraints/$(1).*.sdc) $(call HANDOFF_SLICE_$(1),$(2))
	@mkdir -p $$(@D) build/$(1)/reports
	$$(call run_openroad,$(1),scripts/handoff_views.tcl,handoff_$(2),FLOW_BUILD=$(HANDOFF_BUILD_$(1)) FLOW_CORNERS=$(2) HANDOFF_DIR=$$(@D) \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef \
	  HANDOFF_ARRIVALS=build/$(1)/reports/handoff_arrival_$(2).txt \
	  $(if $(HANDOFF_SLICE_$(1)),HANDOFF_SLICE_LIB=$(CURDIR)/$(call HANDOFF_SLICE_$(1),$(2))))
endef

# Each mode's constraints as written by the timer once the port budgets'
# reference registers are chosen, which they are at each corner apart.
define handoff_sdc_rules
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_BUILD_$(1))/final.odb $(HANDOFF_SIGNOFF_$(1))/parasitics/$(SIGNOFF_CORNER_$(3)).spef \
  scripts/handoff_sdc.tcl $(HANDOFF_SDC_$(1)_$(2)) constraints/port_reference.tcl $(call HANDOFF_SLICE_$(1),$(3))
	@mkdir -p $$(@D)
	$$(call run_openroad,$(1),scripts/handoff_sdc.tcl,handoff_sdc_$(2)_$(3),FLOW_BUILD=$(HANDOFF_BUILD_$(1)) FLOW_CORNERS=$(3) \
	  HANDOFF_SOURCES='$(HANDOFF_SDC_$(1)_$(2))' HANDOFF_SDC=$$@ \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(SIGNOFF_CORNER_$(3)).spef \
	  $(if $(HANDOFF_SLICE_$(1)),HANDOFF_SLICE_LIB=$(CURDIR)/$(call HANDOFF_SLICE_$(1),$(3))))
endef

define handoff_level_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_BUILD_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# the netlist is written with the final database
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_BUILD_$(1))/final.odb
	@mkdir -p $$(@D)
	cp $(HANDOFF_BUILD_$(1))/final.v $$@

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_BUILD_$(1))/final.odb scripts/handoff_lef.tcl
	@mkdir -p $$(@D)
	$$(call run_openroad,$(1),scripts/handoff_lef.tcl,handoff_lef,FLOW_BUILD=$(HANDOFF_BUILD_$(1)) HANDOFF_DIR=$$(@D))

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rules,$(1),$(mode),$(corner)))))

HANDOFF_FILES += $(foreach name,$(1).gds $(1).v $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib \
  $(1)_$(corner).spef $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).$(corner).sdc)),$(HANDOFF)/$(1)/$(name))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

# The views are held to each other and every SDC is read back on them alone,
# each mode and corner within 2 ps of the worst setup and hold slack that
# sign-off found. The worst slacks read back at the slow and fast corners go
# into the manifest for integration. A single file is read back with
# scripts/check_views.py --sdc FILE build/handoff build LEVEL CORNER OTHER_LEVELS
handoff: $(HANDOFF_FILES) scripts/check_views.py scripts/check_sdc.tcl
	set -o pipefail; $(PYTHON_EXE) scripts/check_views.py $(HANDOFF) build $(HANDOFF_LEVELS) \
	  $(foreach level,$(HANDOFF_LEVELS),--signoff $(level) $(HANDOFF_SIGNOFF_$(level))) | tee build/handoff_check.log
	@{ echo "commit $$(git rev-parse HEAD) $$(test -z "$$(git status --porcelain)" && echo clean || echo modified)"; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | while read -r file; do \
	    echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $${file#./}"; done; \
	  cd $(CURDIR) && grep -E '^timing \S+ \S+ (slow|fast):' build/handoff_check.log; } > $(HANDOFF)/MANIFEST
	cat $(HANDOFF)/MANIFEST

.PHONY: handoff
