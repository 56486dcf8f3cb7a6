SHELL := /bin/bash
.DEFAULT_GOAL := help

LIVE_QUEUE_DEPTH ?= 12
export LIVE_QUEUE_DEPTH

-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/scan.mk

.PHONY: help ci ci-signoff ci-early signoff

help:
	@echo "make ci        checks run on every landing (README, Test)"
	@echo "make sim       testbench runs on the RTL"
	@echo "make model     Murphi models of the protocol and the slice pipeline"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# sign-off's function checks at both levels
ci-signoff:
	signoff run signoff/ctx_slice.toml --only lock,design,bench --out build/ci/ctx_slice
	signoff run signoff/pluvialis_flr.toml --only lock,design,bench --out build/ci/pluvialis_flr

ci: ci-signoff
