SHELL := /bin/bash
.DEFAULT_GOAL := help

LIVE_QUEUE_DEPTH ?= 12
export LIVE_QUEUE_DEPTH

-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/scan.mk

.PHONY: help ci place

help:
	@echo "make ci        checks run on every landing (README, Test)"
	@echo "make sim       testbench runs on the RTL"
	@echo "make model     Murphi models of the protocol and the slice pipeline"
	@echo "make place     both levels from a clean checkout through detailed placement, with their checks"

# checks on every landing: sign-off's function checks at both levels, and the
# flow of the slice through placement with the early sign-off of both levels
ci:
	$(MAKE) -j3 ci-function-ctx_slice ci-function-pluvialis_flr ci-flow

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out build/ci/$*

ci-flow:
	$(MAKE) ci-place
	signoff run signoff/ctx_slice.toml --early build/ctx_slice/3_1_global.odb
	$(MAKE) check-place-ctx_slice
	$(MAKE) synth-pluvialis_flr
	signoff run signoff/pluvialis_flr.toml --early build/pluvialis_flr/synth.v

.PHONY: ci-flow

# every result that the flow makes so far, from a clean checkout
place: place-ctx_slice views-ctx_slice check-place-ctx_slice place-pluvialis_flr check-place-pluvialis_flr
