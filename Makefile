SHELL := /bin/bash
.DEFAULT_GOAL := help

LIVE_QUEUE_DEPTH ?= 12
export LIVE_QUEUE_DEPTH

-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/scan.mk
-include mk/signoff.mk
-include mk/handoff.mk
-include mk/eco.mk

.PHONY: help ci layout

help:
	@echo "make ci        checks run on every landing (README, Test)"
	@echo "make sim       testbench runs on the RTL"
	@echo "make model     Murphi models of the protocol and the slice pipeline"
	@echo "make layout    both levels from a clean checkout to GDS, the slice first, then the ECO of release 1.3"
	@echo "make signoff   the layouts, sign-off of both levels and of the ECO'd top, flat timing and the project's own checks"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of the slice and the ECO'd top for chip integration"
	@echo "make eco-synth the ECO's patched copy of the sources (eco-source) and its synthesis"
	@echo "make eco-layout the ECO's layout stage on the routed top"

# checks on every landing: sign-off's function checks at both levels and on
# the ECO's patched copy, and the flow of the slice through placement with the
# early sign-off of both levels
ci:
	$(MAKE) -j3 ci-function-ctx_slice ci-function-pluvialis_flr ci-flow ci-eco

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/ci/$*

ci-eco: eco-source
	signoff run signoff/pluvialis_flr_eco.toml --only lock,design,bench --out build/ci/pluvialis_flr_eco -j 4

ci-flow:
	$(MAKE) ci-place
	signoff run signoff/ctx_slice.toml --early build/ctx_slice/3_1_global.odb
	$(MAKE) check-place-ctx_slice
	$(MAKE) synth-pluvialis_flr SLICE_VIEW_STAGE=3_3_detail
	signoff run signoff/pluvialis_flr.toml --early build/pluvialis_flr/synth.v

.PHONY: ci-eco ci-flow

# both layouts from a clean checkout, the slice and its views first, then the
# ECO of release 1.3 on the routed top
layout: layout-ctx_slice views-ctx_slice layout-pluvialis_flr eco-layout
