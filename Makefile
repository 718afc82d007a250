# Assens-TX build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := help

# Keep build results
build:
	@mkdir -p build

# Content stamps
# A rule that lists $(call content,FILE) is redone when the content of FILE
# changes, not its date. The stamp holds the file's digest and is rewritten
# only when the digest changes, so an output that a stage writes again unchanged
# redoes nothing after it. Rules that use stamps must be explicit or static
# pattern rules, because make uses a pattern rule only once in a chain.
STAMPS ?= build/stamps
content = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % stamp-always
	@mkdir -p $(@D)
	@digest=$$(sha256sum < $< | cut -d' ' -f1); \
	[ -f $@ ] && [ "$$(cat $@)" = "$$digest" ] || echo "$$digest" > $@

.PHONY: stamp-always
stamp-always:

# Keep stamps and the stages between them
.SECONDARY:

include tools/synth.mk
include tools/pnr.mk
-include tools/eqcheck.mk
-include tools/checks.mk
include tools/pnr_top.mk
include scripts/checks_timing.mk
include scripts/handoff.mk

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
	$(SIGNOFF) run signoff/assens_tx.toml --only lock,design,bench,mutants,coverage

# Constraints before routing
.PHONY: early early-tile early-top
early: early-tile early-top

early-tile: $(TILE_BUILD)/assens_tile.def
	$(SIGNOFF) run signoff/assens_tile.toml --early $(TILE_BUILD)/assens_tile.def

early-top: build/assens_tx/synth.v
	$(SIGNOFF) run signoff/assens_tx.toml --early build/assens_tx/synth.v

# Floorplan and scan targets
CHECK_LAYOUT = openroad -exit -no_splash -threads 4 flow/check/check_layout.tcl

.PHONY: check-layout check-layout-tile check-layout-top check-layout-bad
check-layout: check-layout-tile check-layout-bad

check-layout-tile: $(TILE_BUILD)/assens_tile.def
	CHECK_LEVEL=tile CHECK_DEF=$(TILE_BUILD)/assens_tile.def $(CHECK_LAYOUT)

check-layout-top: build/top/assens_tx.def
	CHECK_LEVEL=top CHECK_DEF=build/top/assens_tx.def $(CHECK_LAYOUT)

# Top bench with the synchroniser model, in which a first stage may settle
# late; and the same runs without the model, which must fail the check
.PHONY: check-sync check-sync-bad
check-sync:
	@scripts/sync_miss_check.sh

check-sync-bad:
	@CHECK_WORK=build/checks/sync-miss-bad scripts/expect_failure.sh '^SYNC FAIL: no adopt loaded on the 4th edge' \
		build/checks/bad/sync-miss.log scripts/sync_miss_check.sh --no-model

# The hand-written bad floorplan must fail each check, not crash
check-layout-bad: build
	@echo "layout check on tests/cases/check_layout_bad.def, which must fail"
	@CHECK_LEVEL=top CHECK_DEF=tests/cases/check_layout_bad.def $(CHECK_LAYOUT) > build/check_layout_bad.txt 2>&1; \
	status=$$?; cat build/check_layout_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^9 checks, 9 failed' build/check_layout_bad.txt; then \
		echo "check-layout-bad: expected exit 1 with 9 of 9 checks failed, got exit $$status"; exit 1; \
	fi; \
	echo "check-layout-bad: every check failed as it must"

# Layout picture of the README, committed with this generator
doc/figures/assens_tx_routed.png: $(call content,build/top/final/assens_tx.def flow/top/picture_routed.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ openroad -exit -no_splash flow/top/picture_routed.tcl

.PHONY: picture
picture: doc/figures/assens_tx_routed.png

# Full sign-off of both levels and the project's own checks
SIGNOFF_JOBS ?= 4
OWN_CHECKS = check-scan-tile check-scan-top check-xprop check-sync check-flat-timing check-views \
	check-clock check-cells check-timing-bad check-utilization check-layout-top check-block-views check-handoff

.PHONY: signoff views
views: tile-final tile-views top-final top-views

signoff: views
	@status=0; \
	$(SIGNOFF) run signoff/assens_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/assens_tx.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(OWN_CHECKS); do \
		echo "make $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Continuous integration
.PHONY: ci
ci: model bench check-sync check-sync-bad tile-place eqcheck-tile eqcheck-tile-fault early check-layout

.PHONY: help
help:
	@echo "make model | cases | bench | check-sync | synth | tile-place | top-place | views | eqcheck-tile | early | check-layout | ci | signoff | handoff | picture"
