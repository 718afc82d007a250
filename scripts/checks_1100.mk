# Release 1.2 checks

CHECKS_1100_TILE ?= build/tile-1100
CHECKS_1100_TOP ?= build/top-1100
CHECKS_1100_BUILD ?= build/checks-1100
CHECKS_1100_HANDOFF ?= build/handoff-1.2

# Release 1.3 runs the same checks on its top, with its own netlist,
# constraints, bench and notes (scripts/checks_1300.mk)
CHECKS_1100_TOP_SYNTH ?= build/assens_tx_1100/synth.v
CHECKS_1100_TOP_FUNC_SDC ?= constraints/assens_tx_1100.func.sdc
CHECKS_1100_TOP_SHIFT_SDC ?= constraints/assens_tx.shift.sdc
CHECKS_1100_TOP_DESIGN ?= designs/assens_tx_1100.json
CHECKS_1100_TOP_BENCH ?= tb
CHECKS_1100_TOP_CHAINS ?= $(CHECKS_1100_TOP)/scan_chains.txt
CHECKS_1100_NOTES ?= doc/integration-1.2.rst
CHECKS_1100_HANDOFF_EXTRA ?=
# The name that the loop of checks-1100 reports under
CHECKS_1100_NAME ?= checks-1100

ifndef CHECKS_1100_RUN

# Run the checks in a make of their own
# As for release 1.1, that make reads the check rules alone and keeps its
# stamps apart, so that no stamp of its own dates a layout stage after its
# inputs.
CHECKS_1100_MAKE = $(MAKE) --no-print-directory -f scripts/checks_1100.mk CHECKS_1100_RUN=1
CHECKS_1100 ?= check-flat-timing check-views check-block-views check-clock check-cells check-utilization \
	check-layout-final check-layout-tile-placed check-scan-tile check-scan-top check-xprop-1100 check-handoff-1100

.PHONY: checks-1100 checks-1100-bad handoff-1.2
checks-1100:
	@failed=; \
	for check in $(CHECKS_1100); do \
		echo "make $$check on $(CHECKS_1100_TILE)/final and $(CHECKS_1100_TOP)/final"; \
		$(CHECKS_1100_MAKE) $$check || { echo "$(CHECKS_1100_NAME): $$check failed"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "$(CHECKS_1100_NAME) failed:$$failed"; exit 1; fi; \
	echo "$(CHECKS_1100_NAME) passed"

checks-1100-bad:
	@$(CHECKS_1100_MAKE) check-timing-bad-1100

handoff-1.2:
	@$(CHECKS_1100_MAKE) handoff

else

SHELL := /bin/bash
PYTHON ?= python3

# Run one session at a time, since each takes four threads
.NOTPARALLEL:

# Content stamps
STAMPS = $(CHECKS_1100_BUILD)/check-stamps
content = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % stamp-always
	@mkdir -p $(@D)
	@digest=$$(sha256sum < $< | cut -d' ' -f1); \
	[ -f $@ ] && [ "$$(cat $@)" = "$$digest" ] || echo "$$digest" > $@

.PHONY: stamp-always
stamp-always:

.NOTINTERMEDIATE:

# Release 1.2 inputs and folders
# These are set outright, because the main make exports its release 1.0
# folders and chain reports to the environment.
TIMING_BUILD = $(CHECKS_1100_BUILD)/timing
TIMING_TILE_DIR = $(CHECKS_1100_TILE)/final
TIMING_TOP_DIR = $(CHECKS_1100_TOP)/final
TIMING_TILE_LIB_DIR = $(TIMING_TILE_DIR)
TIMING_TILE_SYNTH = build/assens_tile_1100/synth.v
TIMING_TOP_SYNTH = $(CHECKS_1100_TOP_SYNTH)
CHECK_BUILD = $(CHECKS_1100_BUILD)/checks
CHECK_TILE_NETLIST = $(TIMING_TILE_DIR)/assens_tile.v
CHECK_TOP_NETLIST = $(TIMING_TOP_DIR)/assens_tx.v
TILE_CHAINS = $(CHECKS_1100_TILE)/scan_chains.txt
TOP_CHAINS = $(CHECKS_1100_TOP_CHAINS)
CHECK_BENCH_DIR = tb
CHECK_BENCH_READY =
BAD_TIMING_BUILD = $(CHECKS_1100_BUILD)/timing-bad

# Functional mode at 0.909 ns, shift mode as in release 1.0
TIMING_TILE_SDC = constraints/assens_tile_1100.func.sdc
TIMING_BLOCK_SDC = $(CHECKS_1100_TOP_FUNC_SDC) $(CHECKS_1100_TOP_SHIFT_SDC)
TIMING_ARRIVAL_SDC = $(CHECKS_1100_TOP_FUNC_SDC)
DSP_PERIOD_NS = 0.909

export BAD_TIMING_BUILD DSP_PERIOD_NS

# Hand-off folder of release 1.2
TILE_FINAL = $(TIMING_TILE_DIR)
TOP_FINAL = $(TIMING_TOP_DIR)
HANDOFF = $(CHECKS_1100_HANDOFF)
HANDOFF_SDC_tile_func = constraints/assens_tile_1100.func.sdc
HANDOFF_SDC_top_func = $(CHECKS_1100_TOP_FUNC_SDC)
HANDOFF_SDC_top_shift = $(CHECKS_1100_TOP_SHIFT_SDC)
HANDOFF_NOTES = $(CHECKS_1100_NOTES)
HANDOFF_EXTRA = $(CHECKS_1100_HANDOFF_EXTRA)

include scripts/checks_timing.mk
include scripts/handoff.mk
include tools/checks.mk

.PHONY: check-layout-final check-layout-tile-placed check-xprop-1100 check-handoff-1100

# Check the floorplan and scan on the final DEFs
check-layout-final:
	$(call timing_require,$(TIMING_TOP_DIR)/assens_tx.def $(TIMING_TILE_DIR)/assens_tile.lef,layout top)
	@mkdir -p $(CHECK_BUILD)
	@echo "layout check on $(TIMING_TOP_DIR)/assens_tx.def, log in $(CHECK_BUILD)/layout-top.log"
	@set -o pipefail; CHECK_LEVEL=top CHECK_DEF=$(TIMING_TOP_DIR)/assens_tx.def TILE_LEF=$(TIMING_TILE_DIR)/assens_tile.lef \
		$(TIMING_OPENROAD) flow/check/check_layout.tcl 2>&1 | tee $(CHECK_BUILD)/layout-top.log

# Check the tile's floorplan and scan targets where they are set, on the
# placed DEF, as the flow's own layout check does
check-layout-tile-placed:
	$(call timing_require,build/tile-1100/assens_tile.def,layout tile)
	@mkdir -p $(CHECK_BUILD)
	@echo "layout check on build/tile-1100/assens_tile.def, log in $(CHECK_BUILD)/layout-tile.log"
	@set -o pipefail; CHECK_LEVEL=tile CHECK_DEF=build/tile-1100/assens_tile.def \
		$(TIMING_OPENROAD) flow/check/check_layout.tcl 2>&1 | tee $(CHECK_BUILD)/layout-tile.log

# Check the unknown state after reset on the RTL in rtl/ and both netlists
check-xprop-1100:
	$(call timing_require,$(CHECKS_1100_TOP_DESIGN) designs/assens_tile_1100.json $(CHECK_TOP_NETLIST) \
		$(CHECK_TILE_NETLIST) $(TILE_CHAINS),xprop)
	@status=0; \
	CHECK_WORK=$(CHECK_BUILD)/xprop-top-rtl XPROP_DESIGN=$(CHECKS_1100_TOP_DESIGN) BENCH_DIR=$(CHECKS_1100_TOP_BENCH) \
		scripts/xprop_check.sh top rtl || status=1; \
	CHECK_WORK=$(CHECK_BUILD)/xprop-tile-rtl XPROP_DESIGN=designs/assens_tile_1100.json scripts/xprop_check.sh tile rtl || status=1; \
	CHECK_WORK=$(CHECK_BUILD)/xprop-tile-netlist scripts/xprop_check.sh tile $(CHECK_TILE_NETLIST) || status=1; \
	CHECK_WORK=$(CHECK_BUILD)/xprop-top-netlist BENCH_DIR=$(CHECKS_1100_TOP_BENCH) \
		scripts/xprop_check.sh top $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
		|| status=1; \
	exit $$status

# One changed figure for each of the flat, view, clock and cell checks, on a
# copy of the results, must fail that check. The copy is taken from the
# timing runs, so that it can be made while a good check still fails.
.PHONY: check-timing-bad-1100
check-timing-bad-1100: $(TIMING_BLOCK_RUNS) $(TIMING_VIEW_RUNS) $(TIMING_BUILD)/tile_clock_SS/clock.tsv $(TIMING_ARRIVAL_RUNS) \
		$(TIMING_LAYOUT_RUNS)
	@TIMING_BUILD=$(TIMING_BUILD) TCLSH=$(TCLSH) scripts/timing_bad.sh

# Block views of this hand-off folder against the flat layout
check-block-views: export BLOCK_NETLIST = $(HANDOFF_TOP)/assens_tx.v
check-block-views: export BLOCK_INNER_SDC = $(HANDOFF_TOP)/assens_tx.func.inner.sdc

# Read the hand-off folder as the chip will
check-handoff-1100: handoff
	@HANDOFF_TOP_DEF=$(TOP_FINAL)/assens_tx.def HANDOFF_TILE_DEF=$(TILE_FINAL)/assens_tile.def \
		CHECK_WORK=$(CHECKS_1100_BUILD)/handoff-checks $(CHECK_HANDOFF) $(HANDOFF)

endif
