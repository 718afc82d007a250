# Release 1.1 checks

ECO_CHECK_TOP ?= build/eco/top/final
ECO_CHECK_SYNTH ?= build/eco/assens_tx/synth.v
ECO_CHECK_DESIGN ?= designs/assens_tx_eco.json
ECO_CHECK_BUILD ?= build/eco
ECO_HANDOFF ?= build/handoff-1.1

ifndef ECO_CHECK_RUN

# Run the checks in a make of their own
# That make reads the check rules alone and keeps its stamps apart. Read
# beside the layout rules, a stamp first written there would date the 1.0
# views or the ECO's stages after their inputs, and make would redo them.
ECO_MAKE = $(MAKE) --no-print-directory -f scripts/eco_checks.mk ECO_CHECK_RUN=1
ECO_CHECKS = check-flat-timing check-clock check-cells check-utilization check-layout-final check-scan-top \
	check-xprop-eco check-block-views check-handoff-eco

.PHONY: eco-checks handoff-1.1
eco-checks:
	@status=0; \
	for check in $(ECO_CHECKS); do \
		echo "make $$check on $(ECO_CHECK_TOP)"; \
		$(ECO_MAKE) $$check || { echo "eco-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

handoff-1.1:
	@$(ECO_MAKE) handoff

else

SHELL := /bin/bash
PYTHON ?= python3

# Run one session at a time, since each takes four threads
.NOTPARALLEL:

# Content stamps
STAMPS = $(ECO_CHECK_BUILD)/check-stamps
content = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % stamp-always
	@mkdir -p $(@D)
	@digest=$$(sha256sum < $< | cut -d' ' -f1); \
	[ -f $@ ] && [ "$$(cat $@)" = "$$digest" ] || echo "$$digest" > $@

.PHONY: stamp-always
stamp-always:

.NOTINTERMEDIATE:

# Release 1.1 inputs and folders
TILE_FINAL = build/tile/final
TOP_FINAL = $(ECO_CHECK_TOP)
TIMING_BUILD = $(ECO_CHECK_BUILD)/timing
TIMING_TOP_DIR = $(ECO_CHECK_TOP)
TIMING_TOP_SYNTH = $(ECO_CHECK_SYNTH)
CHECK_BUILD = $(ECO_CHECK_BUILD)/checks
CHECK_TOP_NETLIST = $(ECO_CHECK_TOP)/assens_tx.v
HANDOFF = $(ECO_HANDOFF)
CHECK_BENCH_DIR = build/release-1.1/src/tb

include scripts/checks_timing.mk
include scripts/handoff.mk
include tools/checks.mk

.PHONY: check-layout-final check-xprop-eco check-handoff-eco

# Check the floorplan and scan on the final DEF
check-layout-final:
	$(call timing_require,$(TOP_FINAL)/assens_tx.def $(TILE_FINAL)/assens_tile.lef,layout)
	@mkdir -p $(CHECK_BUILD)
	@echo "layout check on $(TOP_FINAL)/assens_tx.def, log in $(CHECK_BUILD)/layout-top.log"
	@set -o pipefail; CHECK_LEVEL=top CHECK_DEF=$(TOP_FINAL)/assens_tx.def TILE_LEF=$(TILE_FINAL)/assens_tile.lef \
		openroad -exit -no_splash -threads 4 flow/check/check_layout.tcl 2>&1 | tee $(CHECK_BUILD)/layout-top.log

# Check the unknown state after reset, the top's RTL of release 1.1
check-xprop-eco:
	$(call timing_require,$(ECO_CHECK_DESIGN) build/release-1.1/src/checked $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),xprop)
	@status=0; \
	CHECK_WORK=$(CHECK_BUILD)/xprop-top-rtl XPROP_DESIGN=$(ECO_CHECK_DESIGN) scripts/xprop_check.sh top rtl || status=1; \
	CHECK_WORK=$(CHECK_BUILD)/xprop-tile-rtl scripts/xprop_check.sh tile rtl || status=1; \
	CHECK_WORK=$(CHECK_BUILD)/xprop-tile-netlist scripts/xprop_check.sh tile $(CHECK_TILE_NETLIST) || status=1; \
	CHECK_WORK=$(CHECK_BUILD)/xprop-top-netlist scripts/xprop_check.sh top $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
		|| status=1; \
	exit $$status

# Compare the block views of this hand-off folder
check-block-views: export BLOCK_NETLIST = $(HANDOFF_TOP)/assens_tx.v
check-block-views: export BLOCK_INNER_SDC = $(HANDOFF_TOP)/assens_tx.func.inner.sdc

# Read the hand-off folder as the chip will
check-handoff-eco: handoff
	@HANDOFF_TOP_DEF=$(TOP_FINAL)/assens_tx.def HANDOFF_TILE_DEF=$(TILE_FINAL)/assens_tile.def \
		CHECK_WORK=$(ECO_CHECK_BUILD)/handoff-checks $(CHECK_HANDOFF) $(HANDOFF)

endif
