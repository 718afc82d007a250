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

# Treat no file as intermediate, so that none is deleted and every stamp is
# updated on its own. With .SECONDARY and no names, make 4.4 marks every file
# intermediate, and a stamp first reached below a target that does not exist
# yet keeps that mark. Make then judges the stamp by its prerequisites, among
# them the phony stamp-always, and redoes every stage that lists it.
.NOTINTERMEDIATE:

# Both releases' sources and benches, rebuilt from rtl/ and tb/ (eco/eco.mk).
# The own checks in this file judge release 1.0 and run its benches.
RELEASE_1_1_SOURCE = build/release-1.1/src
RELEASE_1_0_SOURCE = build/release-1.0/src
CHECK_BENCH_DIR = $(RELEASE_1_0_SOURCE)/tb
CHECK_BENCH_READY = $(RELEASE_1_0_SOURCE)/checked

include tools/synth.mk
include tools/pnr.mk
-include tools/eqcheck.mk
-include tools/checks.mk
include tools/pnr_top.mk
include scripts/checks_timing.mk
include scripts/handoff.mk
include eco/eco.mk
include scripts/bench_1300.mk
include tools/eco.mk
include scripts/eco_checks.mk
include scripts/checks_1100.mk
include scripts/checks_1300.mk

# Model and vectors
.PHONY: model cases
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Testbench and lock at both levels on rtl/ and tb/, and each release's bench
# on its own sources
.PHONY: bench bench-tile bench-top bench-1.0 bench-1.1 bench-releases
bench: bench-tile bench-top

bench-tile:
	$(SIGNOFF) run signoff/assens_tile.toml --only lock,design,bench --out build/signoff-bench-tile

bench-top:
	$(SIGNOFF) run signoff/assens_tx_sources.toml --only lock,design,bench,mutants,coverage --out build/signoff-bench-top

bench-1.0: release-1.0-source
	$(SIGNOFF) run signoff/assens_tx.toml --only lock,design,bench --out build/signoff-bench-1.0

bench-1.1: release-1.1-source
	$(SIGNOFF) run signoff/assens_tx_eco.toml --only lock,design,bench --out build/signoff-bench-1.1

bench-releases: bench-1.0 bench-1.1

# Constraints before routing
.PHONY: early early-tile early-top
early: early-tile early-top

early-tile: $(TILE_BUILD)/assens_tile.def
	$(SIGNOFF) run signoff/assens_tile.toml --early $(TILE_BUILD)/assens_tile.def

early-top: build/assens_tx/synth.v
	$(SIGNOFF) run signoff/assens_tx.toml --early build/assens_tx/synth.v

# Release 1.2, dsp_clk at 0.909 ns
# Both levels are built from rtl/ in folders of their own, by the same
# stages as release 1.0, with the first outline and spare cells. The top
# reads the 1.2 tile's views.
TILE_1100 = build/tile-1100
TOP_1100 = build/top-1100
GRADE_1100 = SPARE_CELLS=1 TILE_CLOCK_BALANCE=1 TILE_DIE="38.880 77.760" \
	TILE_BUILD=$(TILE_1100) TILE_NETLIST=$(SYNTH_1100_TILE) TILE_SDC=constraints/assens_tile_1100.func.sdc \
	TOP_BUILD=$(TOP_1100) TOP_NETLIST=$(SYNTH_1100_TOP) TOP_SDC=constraints/assens_tx_1100.func.sdc
GRADE_1100_MAKE = $(MAKE) --no-print-directory $(GRADE_1100)

.PHONY: tile-place-1100 tile-1100 top-place-1100 top-route-1100 top-1100 views-1100
tile-place-1100: $(SYNTH_1100_TILE)
	@$(GRADE_1100_MAKE) tile-place

tile-1100: $(SYNTH_1100_TILE)
	@$(GRADE_1100_MAKE) tile-final tile-views

top-place-1100: tile-1100 $(SYNTH_1100_TOP)
	@$(GRADE_1100_MAKE) top-place

top-route-1100: tile-1100 $(SYNTH_1100_TOP)
	@$(GRADE_1100_MAKE) $(TOP_1100)/12_global_route.odb

top-1100: tile-1100 $(SYNTH_1100_TOP)
	@$(GRADE_1100_MAKE) top-final top-views

views-1100: tile-1100 top-1100

# Release 1.3: revision 1.2 of the function as a metal-only ECO on release
# 1.2's routed top (tools/metal.mk)
include tools/metal.mk

# The 1.2 tile's placed netlist proved equal to the RTL, and its
# constraints and taps before routing
.PHONY: eqcheck-tile-1100 early-tile-1100
eqcheck-tile-1100: tile-place-1100
	@$(GRADE_1100_MAKE) EQCHECK_DIR=$(or $(realpath build),$(abspath build))/eqcheck-1100 \
		EQCHECK_SYNTH_SDC=constraints/assens_tile_1100.func.sdc EQCHECK_SYNTH_EFFORT=high eqcheck-tile

early-tile-1100: tile-place-1100
	$(SIGNOFF) run signoff/assens_tile_1100.toml --early $(TILE_1100)/assens_tile.def --out build/signoff-early-tile-1100

.PHONY: check-layout-tile-1100
check-layout-tile-1100: tile-place-1100
	CHECK_LEVEL=tile CHECK_DEF=$(TILE_1100)/assens_tile.def $(CHECK_LAYOUT)

.PHONY: tile-report-1100 top-report-1100
tile-report-1100: tile-1100
	@$(GRADE_1100_MAKE) tile-report

top-report-1100: top-1100
	@$(GRADE_1100_MAKE) top-report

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

# Top bench on rtl/ with the status refresh one handshake late, which must fail
# the round_busy bound and nothing else
.PHONY: check-status-bound-bad
check-status-bound-bad:
	@tests/bad/status_bound_bad.sh

# Unknown-state check of both levels' RTL in rtl/ with the bench in tb/
.PHONY: check-xprop-sources
check-xprop-sources:
	@status=0; \
	CHECK_WORK=build/checks/xprop-sources-top BENCH_DIR=tb XPROP_DESIGN=designs/assens_tx_sources.json \
		scripts/xprop_check.sh top rtl || status=1; \
	CHECK_WORK=build/checks/xprop-sources-tile BENCH_DIR=tb scripts/xprop_check.sh tile rtl || status=1; \
	exit $$status

# REVISION mutants: every patch in tests/mutants/revision must fail the top
# bench, and the clean sources must pass every run
.PHONY: check-revision-mutants check-xprop-revision-bad
check-revision-mutants:
	@scripts/bench_mutants.sh

# The unknown-state check of the top's RTL with an unknown bit in the REVISION
# read and with a wrong REVISION value, each of which must fail
XPROP_REVISION_BAD = tests/mutants/xprop/revision_bit0_unknown.patch tests/mutants/revision/01_value_bit0_cleared.patch

check-xprop-revision-bad:
	@status=0; \
	for patch in $(XPROP_REVISION_BAD); do \
		work=build/checks/xprop-revision-bad/$$(basename $$patch .patch); \
		rm -rf $$work; mkdir -p $$work/src; cp -r rtl $$work/src/; \
		patch -p1 --fuzz=0 -s -d $$work/src < $$patch || { echo "$$patch does not apply to rtl/"; exit 1; }; \
		echo "unknown-state check on the top RTL with $$patch, which must fail"; \
		CHECK_WORK=$$work BENCH_DIR=tb XPROP_RTL_ROOT=$$work/src XPROP_DESIGN=designs/assens_tx_sources.json \
			scripts/expect_failure.sh '^xprop: wrong REVISION read' $$work/check.log scripts/xprop_check.sh top rtl || status=1; \
	done; \
	exit $$status

# The hand-written bad floorplan must fail each check, not crash
check-layout-bad: build
	@echo "layout check on tests/cases/check_layout_bad.def, which must fail"
	@CHECK_LEVEL=top CHECK_DEF=tests/cases/check_layout_bad.def $(CHECK_LAYOUT) > build/check_layout_bad.txt 2>&1; \
	status=$$?; cat build/check_layout_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^9 checks, 9 failed' build/check_layout_bad.txt; then \
		echo "check-layout-bad: expected exit 1 with 9 of 9 checks failed, got exit $$status"; exit 1; \
	fi; \
	echo "check-layout-bad: every check failed as it must"

# Layout pictures, committed with their generator
FIGURES = doc/figures
PICTURE = $(PYTHON) flow/common/picture.py
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BLOCK_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(TILE_BUILD)/final/assens_tile.lef
TILE_PICTURE = --level tile --scale 0.08 --legend right --lef $(CELL_LEFS)
TOP_PICTURE = --level top --scale 0.21 --columns 4 --lef $(CELL_LEFS) $(BLOCK_LEFS)

$(FIGURES)/assens_tile_placed.png: $(call content,$(TILE_BUILD)/assens_tile.def flow/common/picture.py)
	$(PICTURE) layout $(TILE_PICTURE) --caption "placed tile" $(TILE_BUILD)/assens_tile.def $@

$(FIGURES)/assens_tile_routed.png: $(call content,$(TILE_FINAL)/assens_tile.def flow/common/picture.py)
	$(PICTURE) layout $(TILE_PICTURE) --routed --caption "routed tile" $(TILE_FINAL)/assens_tile.def $@

$(FIGURES)/assens_tx_placed.png: $(call content,$(TOP_BUILD)/assens_tx.def $(TILE_BUILD)/final/assens_tile.lef flow/common/picture.py)
	$(PICTURE) layout $(TOP_PICTURE) --caption "placed top" $(TOP_BUILD)/assens_tx.def $@

# The routed top is written with a coarser colour step to stay small
$(FIGURES)/assens_tx_routed.png: $(call content,$(TOP_FINAL)/assens_tx.def $(TILE_BUILD)/final/assens_tile.lef flow/common/picture.py)
	$(PICTURE) layout $(TOP_PICTURE) --routed --step 8 --caption "routed top" $(TOP_FINAL)/assens_tx.def $@

$(FIGURES)/assens_tx_congestion.png: $(call content,$(TOP_BUILD)/reports/congestion_map.csv $(TOP_BUILD)/assens_tx.def \
		$(TILE_BUILD)/final/assens_tile.lef flow/common/picture.py)
	$(PICTURE) congestion --scale 0.19 --step 4 --lef $(BLOCK_LEFS) --caption "global route of the top" \
		$(TOP_BUILD)/reports/congestion_map.csv $(TOP_BUILD)/assens_tx.def $@

# Release 1.1's top with the cells that the ECO added in red. The ECO stage
# lists its changes beside its database.
$(ECO_TOP)/reports/eco_nets.cells.txt: $(call content,$(ECO_TOP)/1_patch.odb) ;

$(FIGURES)/assens_tx_eco.png: $(call content,$(ECO_FINAL)/assens_tx.def $(ECO_TOP)/reports/eco_nets.cells.txt \
		$(TILE_BUILD)/final/assens_tile.lef flow/common/picture.py)
	awk '$$1 == "added" {print $$2}' $(ECO_TOP)/reports/eco_nets.cells.txt > $(ECO_TOP)/reports/eco_added.txt
	$(PICTURE) layout $(TOP_PICTURE) --mark $(ECO_TOP)/reports/eco_added.txt --mark-label "cells added by the ECO" \
		--caption "release 1.1, the ECO on the routed top" $(ECO_FINAL)/assens_tx.def $@

# Signal pins of the top by edge, for the integration notes
$(FIGURES)/assens_tx_pins.png: $(call content,$(TOP_FINAL)/assens_tx.def $(TILE_BUILD)/final/assens_tile.lef flow/common/picture.py)
	$(PICTURE) pins --scale 0.4 --lef $(BLOCK_LEFS) --caption "signal pins of assens_tx, M5 north and south, M4 west" \
		$(TOP_FINAL)/assens_tx.def $@

.PHONY: pin-map
pin-map: $(FIGURES)/assens_tx_pins.png

PICTURES = $(foreach name,assens_tile_placed assens_tile_routed assens_tx_placed assens_tx_routed assens_tx_congestion assens_tx_eco,$(FIGURES)/$(name).png)

# Release 1.2's final layouts with the spare cells in red
BLOCK_LEFS_1100 = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(TILE_1100)/final/assens_tile.lef

$(FIGURES)/assens_tile_1100.png: $(call content,$(TILE_1100)/final/assens_tile.def $(TILE_1100)/reports/spares.txt flow/common/picture.py)
	$(PICTURE) layout $(TILE_PICTURE) --mark $(TILE_1100)/reports/spares.txt --mark-label "spare cells" \
		--caption "release 1.2 tile, final placement" $(TILE_1100)/final/assens_tile.def $@

$(FIGURES)/assens_tx_1100.png: $(call content,$(TOP_1100)/final/assens_tx.def $(TOP_1100)/reports/spares.txt \
		$(TILE_1100)/final/assens_tile.lef flow/common/picture.py)
	$(PICTURE) layout --level top --scale 0.21 --columns 4 --lef $(CELL_LEFS) $(BLOCK_LEFS_1100) \
		--mark $(TOP_1100)/reports/spares.txt --mark-label "spare cells" \
		--caption "release 1.2 top, final placement, dsp_clk 0.909 ns" $(TOP_1100)/final/assens_tx.def $@

.PHONY: picture-1100
picture-1100: $(FIGURES)/assens_tile_1100.png $(FIGURES)/assens_tx_1100.png

# Release 1.3's top with the spares that the ECO uses in red and its new
# wires in blue, over release 1.2's placement
$(FIGURES)/assens_tx_metal.png: $(call content,$(METAL_FINAL)/assens_tx.def $(TOP_1100)/final/assens_tx.def \
		$(METAL_BUILD)/reports/metal_nets.txt $(METAL_BUILD)/reports/metal_cells.txt $(TILE_1100)/final/assens_tile.lef \
		flow/common/picture.py)
	awk 'NR > 1 {print $$1}' $(METAL_BUILD)/reports/metal_nets.txt > $(METAL_BUILD)/reports/metal_net_names.txt
	awk '{print $$1}' $(METAL_BUILD)/reports/metal_cells.txt > $(METAL_BUILD)/reports/metal_spares_used.txt
	$(PICTURE) layout --level top --scale 0.21 --columns 4 --lef $(CELL_LEFS) $(BLOCK_LEFS_1100) \
		--mark $(METAL_BUILD)/reports/metal_spares_used.txt --mark-label "spare cells used" --mark-size 7 \
		--new-wires $(METAL_BUILD)/reports/metal_net_names.txt --base $(TOP_1100)/final/assens_tx.def \
		--caption "release 1.3, the metal-only ECO on release 1.2's top" $(METAL_FINAL)/assens_tx.def $@

.PHONY: picture-metal
picture-metal: $(FIGURES)/assens_tx_metal.png

.PHONY: picture tile-picture top-picture eco-picture
eco-picture: $(FIGURES)/assens_tx_eco.png
picture: $(PICTURES)
tile-picture: $(FIGURES)/assens_tile_placed.png
top-picture: $(FIGURES)/assens_tx_placed.png

# Full sign-off of every configuration and the project's own checks: release
# 1.0, release 1.1 (the ECO on 1.0's routed top), release 1.2 (both levels
# at 0.909 ns), release 1.3 (the metal-only ECO on 1.2's routed top), and
# the source checks of rtl/ and tb/. The final DEFs of all four releases
# must keep the digests of their release runs.
SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 3
OWN_CHECKS = check-scan-tile check-scan-top check-xprop check-sync check-status-bound-bad check-revision-mutants \
	check-xprop-sources check-flat-timing check-views \
	check-clock check-cells check-timing-bad check-utilization check-layout-top check-block-views check-handoff

.PHONY: signoff views check-release-1.0 check-release-1.1 check-release-1.2 check-release-1.3
views: tile-final tile-views top-final top-views

check-release-1.0: tile-final top-final
	@echo "release 1.0 databases against the digests of the release-1.0 run"
	@sha256sum -c eco/release-1.0.sha256

check-release-1.1: eco-final
	@echo "release 1.1 database against the digest of the release-1.1 run"
	@sha256sum -c eco/release-1.1.sha256

check-release-1.2: views-1100
	@echo "release 1.2 databases against the digests of the release-1.2 run"
	@sha256sum -c eco/release-1.2.sha256

check-release-1.3: metal-final
	@echo "release 1.3 database against the digest of the release-1.3 run"
	@sha256sum -c eco/release-1.3.sha256

.PHONY: check-releases
check-releases: check-release-1.0 check-release-1.1 check-release-1.2 check-release-1.3

# Each configuration runs in the background with its own log. The tops
# read their tiles' runs, so both tiles go first, then the tops, the
# source checks and the own checks side by side.
comma := ,
SIGNOFF_LOGS = build/logs
signoff_background = ( $(SIGNOFF) run signoff/$(1).toml $(2) > $(SIGNOFF_LOGS)/signoff-$(1).log 2>&1; \
	echo $$? > $(SIGNOFF_LOGS)/signoff-$(1).status ) &

signoff: views eco-final eco-views views-1100 metal-synth metal-final metal-views
	@status=0; mkdir -p $(SIGNOFF_LOGS); \
	for release in 1.0 1.1 1.2 1.3; do \
		$(MAKE) --no-print-directory check-release-$$release || { echo "signoff: check-release-$$release failed"; status=1; }; \
	done; \
	$(call signoff_background,assens_tile,-j $(SIGNOFF_JOBS)) \
	$(call signoff_background,assens_tile_1100,-j $(SIGNOFF_JOBS)) \
	wait; \
	$(call signoff_background,assens_tx,-j $(TOP_SIGNOFF_JOBS)) \
	$(call signoff_background,assens_tx_eco,-j $(TOP_SIGNOFF_JOBS)) \
	$(call signoff_background,assens_tx_1100,-j $(TOP_SIGNOFF_JOBS)) \
	$(call signoff_background,assens_tx_metal,-j $(TOP_SIGNOFF_JOBS)) \
	$(call signoff_background,assens_tx_sources,--only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage \
		-j $(TOP_SIGNOFF_JOBS) --out build/signoff/assens_tx_sources) \
	( checks=0; for check in $(OWN_CHECKS) eco-checks checks-1100 checks-1300 check-auto-adopt-mutants; do \
		echo "make $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; checks=1; }; \
	done > $(SIGNOFF_LOGS)/own-checks.log 2>&1; echo $$checks > $(SIGNOFF_LOGS)/own-checks.status ) & \
	wait; \
	for name in signoff-assens_tile signoff-assens_tile_1100 signoff-assens_tx signoff-assens_tx_eco signoff-assens_tx_1100 signoff-assens_tx_metal \
			signoff-assens_tx_sources own-checks; do \
		echo "== $$name, log in $(SIGNOFF_LOGS)/$$name.log"; cat $(SIGNOFF_LOGS)/$$name.log; \
		[ "$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null)" = 0 ] || { echo "signoff: $$name failed"; status=1; }; \
	done; \
	exit $$status

# Every release's hand-off folder
handoff: handoff-1.1 handoff-1.2

# Continuous integration
.PHONY: ci
ci: model bench bench-releases check-sync check-sync-bad check-status-bound-bad check-revision-mutants check-xprop-sources check-xprop-revision-bad tile-place eqcheck-tile eqcheck-tile-fault early check-layout \
	tile-place-1100 eqcheck-tile-1100 early-tile-1100 check-layout-tile-1100 bench-1.3 check-auto-adopt-mutants

.PHONY: help
help:
	@echo "make model | cases | bench | check-sync | check-revision-mutants | synth | tile-place | top-place | views | eqcheck-tile | early | check-layout | ci | signoff | handoff | picture"
	@echo "release 1.0: make release-1.0-source | bench-1.0 | check-release-1.0"
	@echo "release 1.1: make release-1.1-source | bench-1.1 | eco-synth | eco-patch | eco-final | eco-views | eco-checks | handoff-1.1 | check-release-1.1"
	@echo "release 1.3: make release-1.3-source | bench-1.3 | check-auto-adopt-mutants | metal-synth | metal-final | metal-views | metal-report | checks-1300 | handoff-1.3 | picture-metal | check-release-1.3"
