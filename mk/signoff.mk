# Sign-off of both levels from a clean checkout, with the project's own
# checks of what the command does not measure. Every part runs; the summary
# lists each with its verdict, and the target fails if any part failed.
SIGNOFF_OUT := build/signoff
FLAT_CORNERS := SS TT FF
FLAT_MODES := func shift
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt

define record
	@mkdir -p $(SIGNOFF_OUT)
	@if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  echo "$(1): $$verdict ($$(tail -1 $(SIGNOFF_OUT)/$(1).log))" | tee -a $(SIGNOFF_SUMMARY)
endef

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a
# layout that changed on purpose; without it the figures are held to that record
SIGNOFF_FLAGS ?=

signoff-ctx_slice: build/ctx_slice/final.gds build/ctx_slice/views/ctx_slice.lef
	$(call record,signoff_ctx_slice,signoff run signoff/ctx_slice.toml $(SIGNOFF_FLAGS))

signoff-pluvialis_flr: build/pluvialis_flr/final.gds signoff-ctx_slice
	$(call record,signoff_pluvialis_flr,signoff run signoff/pluvialis_flr.toml $(SIGNOFF_FLAGS))

# The ECO of release 1.3 on the routed top, against the synthesized patched
# RTL; its levels check reads the slice's run. It follows the top's own
# sign-off, so that two sign-offs of the top never share the memory.
signoff-pluvialis_flr_eco: build/eco/final.gds build/eco/synth.v build/eco/patched.txt signoff-ctx_slice \
  | signoff-pluvialis_flr
	$(call record,signoff_pluvialis_flr_eco,signoff run signoff/pluvialis_flr_eco.toml $(SIGNOFF_FLAGS))

# flat timing of a top with its four slices, each mode at each corner:
# $(1) the summary's prefix, $(2) the reports' folder, $(3) the top's sign-off folder
define flat_timing
	@mkdir -p $(2)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "$$mode $$corner"; done; done | xargs -P 3 -L 1 sh -c 'mode=$$0 corner=$$1; \
	  libs="$$(. build/ctx_slice/flow.env; case $$corner in SS) echo $$SLOW_LIBS;; TT) echo $$TYPICAL_LIBS;; FF) echo $$FAST_LIBS;; esac) \
	    $$(. build/ctx_slice/flow.env; echo $$MACRO_LIBS) $$(. build/pluvialis_flr/flow.env; echo $$MACRO_LIBS | tr " " "\n" | grep -v /ctx_slice)"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SLICE=$(SIGNOFF_OUT)/ctx_slice \
	    FLAT_TOP=$(3) FLAT_REPORT=$(2)/flat_$${mode}_$$corner.rpt \
	    FLAT_BOUNDARY=$(2)/flat_$${mode}_$${corner}_boundary.rpt \
	    FLAT_SHARES=$(2)/flat_$${mode}_$${corner}_shares.rpt \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(2)/flat_$${mode}_$$corner.log 2>&1; \
	  status=$$?; echo "$(1)_$${mode}_$$corner: $$( [ $$status -eq 0 ] && echo pass || echo FAIL) ($$(tail -1 $(2)/flat_$${mode}_$$corner.log))" \
	    | tee -a $(SIGNOFF_SUMMARY)'
endef

flat-timing: signoff-pluvialis_flr
	$(call flat_timing,flat,$(SIGNOFF_OUT),$(SIGNOFF_OUT)/pluvialis_flr)

# the ECO'd top of release 1.3 with the same slices
flat-timing-eco: signoff-pluvialis_flr_eco
	$(call flat_timing,flat_eco,$(SIGNOFF_OUT)/flat_eco,$(SIGNOFF_OUT)/pluvialis_flr_eco)

# Pin groups and port budgets against the flat and sign-off slack, as the
# tables that the integration notes include, for the top that release 1.3
# delivers: the ECO'd one. It reads the reports of the last sign-off run and
# never starts one.
budgets:
	$(call record,budgets,python3 scripts/budget_table.py --lef build/ctx_slice/views/ctx_slice.lef \
	  --top-def $(SIGNOFF_OUT)/pluvialis_flr_eco/layout/final.def --slice-signoff $(SIGNOFF_OUT)/ctx_slice \
	  --top-signoff $(SIGNOFF_OUT)/pluvialis_flr_eco --flat $(SIGNOFF_OUT)/flat_eco \
	  --slice-table doc/generated/slice_budgets.rst --port-table doc/generated/port_budgets.rst)

# insertion delay and skew of the slice's own tree, at each corner
clock-report: signoff-ctx_slice
	@for corner in $(FLAT_CORNERS); do \
	  libs="$$(. build/ctx_slice/flow.env; case $$corner in SS) echo $$SLOW_LIBS;; TT) echo $$TYPICAL_LIBS;; FF) echo $$FAST_LIBS;; esac; echo $$MACRO_LIBS)"; \
	  if CLOCK_LEVEL=ctx_slice CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_OUT=$(SIGNOFF_OUT)/ctx_slice \
	    CLOCK_REPORT=$(SIGNOFF_OUT)/clock_ctx_slice_$$corner.rpt sta -no_init -no_splash -exit scripts/clock_arrivals.tcl \
	    > $(SIGNOFF_OUT)/clock_ctx_slice_$$corner.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  echo "clock_ctx_slice_$$corner: $$verdict ($$(tail -1 $(SIGNOFF_OUT)/clock_ctx_slice_$$corner.log))" | tee -a $(SIGNOFF_SUMMARY); \
	done

# Release 1.4's goal: at most half of the 649 hold buffers that R8 and R9 put
# on the slice's port inputs
HOLD_INPUT_LIMIT := 324

own-checks: build/ctx_slice/final.odb build/ctx_slice/2_5_pdn.odb build/pluvialis_flr/final.odb
	$(call record,floorplan_ctx_slice,env CHECK_LEVEL=ctx_slice CHECK_DB=build/ctx_slice/final.odb CHECK_PLACE_DB=build/ctx_slice/2_5_pdn.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	$(call record,floorplan_pluvialis_flr,env CHECK_LEVEL=pluvialis_flr CHECK_DB=build/pluvialis_flr/final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	$(call record,slvt_share,scripts/slvt_share build/ctx_slice/final.v build/pluvialis_flr/final.v)
	$(call record,scan_shift_ctx_slice,tests/scan_shift.sh ctx_slice build/ctx_slice/final.v)
	$(call record,scan_shift_pluvialis_flr,tests/scan_shift.sh pluvialis_flr build/pluvialis_flr/final.v build/ctx_slice/final.v)
	$(call record,four_state,tests/four_state.sh)
	$(call record,hold_buffers_ctx_slice,env HOLD_DB=build/ctx_slice/final.odb HOLD_REPORT=$(SIGNOFF_OUT)/hold_buffers_ctx_slice.rpt \
	  HOLD_INPUT_LIMIT=$(HOLD_INPUT_LIMIT) openroad -no_init -no_splash -exit scripts/hold_buffers.tcl)
	$(call record,bumps_current,BUMP_DB=build/pluvialis_flr/final.odb BUMP_OUT=$(SIGNOFF_OUT)/bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl \
	  && cmp $(SIGNOFF_OUT)/bumps.toml signoff/pluvialis_flr.bumps.toml && echo "the feed points match the final layout")

# the same checks on the ECO'd top and its patched RTL; scan chain 0 holds
# the ECO's 11 registers
ECO_CHAIN_0 := 2947
own-checks-eco: build/eco/final.odb build/eco/patched.txt build/ctx_slice/final.odb
	$(call record,floorplan_pluvialis_flr_eco,env CHECK_LEVEL=pluvialis_flr CHECK_DB=build/eco/final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	$(call record,slvt_share_eco,scripts/slvt_share build/eco/final.v)
	$(call record,scan_shift_pluvialis_flr_eco,env SCAN_SHIFT_DIR=build/scan_shift/pluvialis_flr_eco SCAN_SHIFT_LENGTHS=0:$(ECO_CHAIN_0) tests/scan_shift.sh pluvialis_flr build/eco/final.v build/ctx_slice/final.v)
	$(call record,four_state_eco,env FOUR_STATE_DIR=build/four_state_eco tests/four_state.sh build/eco/src/rtl)
	$(call record,bumps_current_eco,BUMP_DB=build/eco/final.odb BUMP_OUT=$(SIGNOFF_OUT)/bumps_eco.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl \
	  && cmp $(SIGNOFF_OUT)/bumps_eco.toml signoff/pluvialis_flr.bumps.toml && echo "the feed points match the ECO'd layout")

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_SUMMARY)
	-$(MAKE) -k signoff-ctx_slice clock-report signoff-pluvialis_flr flat-timing own-checks \
	  signoff-pluvialis_flr_eco flat-timing-eco own-checks-eco
	-$(MAKE) budgets
	@$(MAKE) --no-print-directory signoff-summary

# Every part must have a line in the summary: a part whose inputs failed to
# build never ran, and is listed as failed.
SIGNOFF_PARTS := signoff_ctx_slice $(foreach corner,$(FLAT_CORNERS),clock_ctx_slice_$(corner)) \
  signoff_pluvialis_flr signoff_pluvialis_flr_eco \
  $(foreach prefix,flat flat_eco,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(prefix)_$(mode)_$(corner)))) \
  floorplan_ctx_slice floorplan_pluvialis_flr slvt_share scan_shift_ctx_slice scan_shift_pluvialis_flr four_state hold_buffers_ctx_slice bumps_current \
  floorplan_pluvialis_flr_eco slvt_share_eco scan_shift_pluvialis_flr_eco four_state_eco bumps_current_eco budgets

signoff-summary:
	@touch $(SIGNOFF_SUMMARY)
	@for part in $(SIGNOFF_PARTS); do grep -q "^$$part: " $(SIGNOFF_SUMMARY) \
	  || echo "$$part: FAIL (did not run)" >> $(SIGNOFF_SUMMARY); done
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q FAIL $(SIGNOFF_SUMMARY)

.PHONY: signoff signoff-ctx_slice signoff-pluvialis_flr clock-report flat-timing budgets own-checks \
  signoff-pluvialis_flr_eco flat-timing-eco own-checks-eco signoff-summary

# the chip's supply bumps over the top, as sign-off's feed points
bumps: build/pluvialis_flr/final.odb
	BUMP_DB=$< BUMP_OUT=signoff/pluvialis_flr.bumps.toml openroad -no_init -no_splash -exit scripts/bump_sources.tcl
.PHONY: bumps

# Small layout pictures of the final databases for the run records. The
# database is checked, not made, so that a picture never starts the flow.
# klayout draws on the offscreen platform, which has the fonts for the
# labels, and keeps its settings in the build folder.
picture-%:
	@test -f build/$*/final.odb || { echo "no database build/$*/final.odb"; exit 1; }
	@mkdir -p build/picture
	PICTURE_DB=build/$*/final.odb PICTURE_GEOMETRY=build/picture/$*.txt openroad -no_init -no_splash -exit scripts/layout_png.tcl
	KLAYOUT_HOME=build/picture QT_QPA_PLATFORM=offscreen klayout -z -r scripts/layout_png.py \
	  -rd geometry=build/picture/$*.txt -rd title=$* -rd out=runs/$*_routed.png -rd width=900
.PHONY: picture-%

# the ECO'd top with the ECO's cells marked
picture-eco:
	@test -f build/eco/final.odb || { echo "no database build/eco/final.odb"; exit 1; }
	@mkdir -p build/picture
	PICTURE_DB=build/eco/final.odb PICTURE_GEOMETRY=build/picture/eco.txt \
	  PICTURE_HIGHLIGHT='eco_* u_status.underflow_func_q*' openroad -no_init -no_splash -exit scripts/layout_png.tcl
	KLAYOUT_HOME=build/picture QT_QPA_PLATFORM=offscreen klayout -z -r scripts/layout_png.py \
	  -rd geometry=build/picture/eco.txt -rd "title=pluvialis_flr, release 1.3" \
	  -rd out=runs/pluvialis_flr_eco_routed.png -rd width=900
.PHONY: picture-eco
