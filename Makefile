# Assens-TX build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := help

# Keep build results
build:
	@mkdir -p build

include tools/synth.mk
include tools/pnr.mk
-include tools/eqcheck.mk

# Model and vectors
.PHONY: model cases
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Testbench and lock at both levels
.PHONY: bench bench-tile bench-top
bench: bench-tile bench-top

bench-tile:
	$(SIGNOFF) run signoff/assens_tile.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/assens_tx.toml --only lock,design,bench,mutants

# Constraints before routing
.PHONY: early early-tile early-top
early: early-tile early-top

early-tile: $(TILE_BUILD)/assens_tile.def
	$(SIGNOFF) run signoff/assens_tile.toml --early $(TILE_BUILD)/assens_tile.def

early-top: build/assens_tx/synth.v
	$(SIGNOFF) run signoff/assens_tx.toml --early build/assens_tx/synth.v

# Floorplan and scan targets
.PHONY: check-layout
check-layout: $(TILE_BUILD)/assens_tile.def
	openroad -exit -no_splash -threads 4 flow/check/check_layout.tcl

# Continuous integration
.PHONY: ci
ci: model bench tile-place eqcheck-tile early check-layout

.PHONY: help
help:
	@echo "make model | cases | bench | synth | tile-place | eqcheck-tile | early | check-layout | ci"
