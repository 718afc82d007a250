# Timing and size checks

STA ?= sta
OPENROAD ?= openroad
TCLSH ?= tclsh
TIMING_STA = $(STA) -no_splash -threads 4 -exit
TIMING_OPENROAD = $(OPENROAD) -no_splash -threads 4 -exit

TIMING_BUILD ?= build/timing
TIMING_TILE_DIR ?= build/tile/final
TIMING_TOP_DIR ?= build/top/final
TIMING_TILE_LIB_DIR ?= $(TIMING_TILE_DIR)
TIMING_TILE_SYNTH ?= build/assens_tile/synth.v
TIMING_TOP_SYNTH ?= build/assens_tx/synth.v
TIMING_MODES ?= func shift
TIMING_CORNERS ?= SS FF
VIEW_CORNERS ?= SS TT FF

TIMING_SCRIPTS = scripts/timing
TIMING_TILE_SDC ?= constraints/assens_tile.func.sdc
TIMING_TILE_INPUTS = $(TIMING_TILE_DIR)/assens_tile.v $(TIMING_TILE_DIR)/assens_tile.spef
TIMING_TILE_LIBS = $(foreach corner,$(VIEW_CORNERS),$(TIMING_TILE_LIB_DIR)/assens_tile_$(corner).lib)
TIMING_TOP_INPUTS = $(TIMING_TOP_DIR)/assens_tx.v $(TIMING_TOP_DIR)/assens_tx.spef
TIMING_BLOCK_SDC ?= $(foreach mode,$(TIMING_MODES),constraints/assens_tx.$(mode).sdc)

# Pick one mode's file from the block constraints
timing_block_mode_sdc = $(filter %.$(1).sdc,$(TIMING_BLOCK_SDC))

TIMING_COMMON = $(TIMING_SCRIPTS)/common.tcl $(wildcard flow/common/*.tcl)

# Runs, one mode and corner or one view corner each
TIMING_FLAT_RUNS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_BUILD)/flat_$(mode)_$(corner)/summary.tsv))
TIMING_MODEL_RUNS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_BUILD)/model_$(mode)_$(corner)/summary.tsv))
TIMING_BLOCK_RUNS = $(TIMING_FLAT_RUNS) $(TIMING_MODEL_RUNS)
TIMING_VIEW_LAYOUT_RUNS = $(foreach corner,$(VIEW_CORNERS),$(TIMING_BUILD)/tile_layout_$(corner)/ports.tsv)
TIMING_VIEW_MODEL_RUNS = $(foreach corner,$(VIEW_CORNERS),$(TIMING_BUILD)/tile_model_$(corner)/ports.tsv)
TIMING_VIEW_RUNS = $(TIMING_VIEW_LAYOUT_RUNS) $(TIMING_VIEW_MODEL_RUNS)
TIMING_LAYOUT_RUNS = $(TIMING_BUILD)/layout/tile.tsv $(TIMING_BUILD)/layout/top.tsv
TIMING_ARRIVAL_RUNS = $(foreach corner,$(VIEW_CORNERS),$(TIMING_BUILD)/clock_$(corner)/arrival.tsv)
TIMING_ARRIVAL_SDC ?= constraints/assens_tx.func.sdc

export TIMING_BUILD TIMING_MODES TIMING_CORNERS VIEW_CORNERS

# Stop early, with a verdict, where an input is missing
timing_missing = $(strip $(foreach file,$(1),$(if $(wildcard $(file)),,$(file))))
define timing_require
	@if [ -n "$(call timing_missing,$(1))" ]; then echo "cannot read: $(call timing_missing,$(1))"; echo "FAIL $(2)"; exit 1; fi
endef

# Block timing, flat or on the tile models, one mode and corner a session
$(TIMING_FLAT_RUNS): $(TIMING_BUILD)/flat_%/summary.tsv: \
		$(call content,$(TIMING_TOP_INPUTS) $(TIMING_TILE_INPUTS) $(TIMING_BLOCK_SDC) $(TIMING_SCRIPTS)/block_timing.tcl $(TIMING_COMMON))
	@mkdir -p $(@D)
	@echo "flat timing $*, log in $(@D)/log.txt"
	@TIMING_CORNER=$(lastword $(subst _, ,$*)) BLOCK_VIEW=flat BLOCK_SDC=$(call timing_block_mode_sdc,$(firstword $(subst _, ,$*))) \
		TOP_NETLIST=$(TIMING_TOP_DIR)/assens_tx.v TOP_SPEF=$(TIMING_TOP_DIR)/assens_tx.spef \
		TILE_NETLIST=$(TIMING_TILE_DIR)/assens_tile.v TILE_SPEF=$(TIMING_TILE_DIR)/assens_tile.spef TIMING_OUT=$(@D) \
		$(TIMING_STA) $(TIMING_SCRIPTS)/block_timing.tcl > $(@D)/log.txt 2>&1 || { grep -v '^Warning' $(@D)/log.txt | tail -n 20; exit 1; }
	@grep -E '^[0-9:]+ (flat|hop|wrap|clock)' $(@D)/log.txt

$(TIMING_MODEL_RUNS): $(TIMING_BUILD)/model_%/summary.tsv: \
		$(call content,$(TIMING_TOP_INPUTS) $(TIMING_TILE_LIBS) $(TIMING_BLOCK_SDC) $(TIMING_SCRIPTS)/block_timing.tcl $(TIMING_COMMON))
	@mkdir -p $(@D)
	@echo "timing on the tile models $*, log in $(@D)/log.txt"
	@TIMING_CORNER=$(lastword $(subst _, ,$*)) BLOCK_VIEW=model BLOCK_SDC=$(call timing_block_mode_sdc,$(firstword $(subst _, ,$*))) \
		TOP_NETLIST=$(TIMING_TOP_DIR)/assens_tx.v TOP_SPEF=$(TIMING_TOP_DIR)/assens_tx.spef \
		TILE_LIB=$(TIMING_TILE_LIB_DIR)/assens_tile_$(lastword $(subst _, ,$*)).lib TIMING_OUT=$(@D) \
		$(TIMING_STA) $(TIMING_SCRIPTS)/block_timing.tcl > $(@D)/log.txt 2>&1 || { grep -v '^Warning' $(@D)/log.txt | tail -n 20; exit 1; }
	@grep -E '^[0-9:]+ model (setup|hold)' $(@D)/log.txt

# Tile port slacks from the layout and from each view
$(TIMING_VIEW_LAYOUT_RUNS): $(TIMING_BUILD)/tile_layout_%/ports.tsv: \
		$(call content,$(TIMING_TILE_INPUTS) $(TIMING_TILE_SDC) $(TIMING_SCRIPTS)/tile_views.tcl $(TIMING_COMMON))
	@mkdir -p $(@D)
	@TIMING_CORNER=$* VIEW_SIDE=layout TILE_SDC=$(TIMING_TILE_SDC) TILE_NETLIST=$(TIMING_TILE_DIR)/assens_tile.v \
		TILE_SPEF=$(TIMING_TILE_DIR)/assens_tile.spef TIMING_OUT=$(@D) \
		$(TIMING_STA) $(TIMING_SCRIPTS)/tile_views.tcl > $(@D)/log.txt 2>&1 || { grep -v '^Warning' $(@D)/log.txt | tail -n 20; exit 1; }
	@grep -E '^[0-9:]+ wrote' $(@D)/log.txt

$(TIMING_VIEW_MODEL_RUNS): $(TIMING_BUILD)/tile_model_%/ports.tsv: \
		$(call content,$(TIMING_TILE_LIBS) $(TIMING_TILE_DIR)/assens_tile.v $(TIMING_TILE_SDC) $(TIMING_SCRIPTS)/tile_views.tcl $(TIMING_COMMON))
	@mkdir -p $(@D)
	@TIMING_CORNER=$* VIEW_SIDE=model TILE_SDC=$(TIMING_TILE_SDC) TILE_NETLIST=$(TIMING_TILE_DIR)/assens_tile.v \
		TILE_LIB=$(TIMING_TILE_LIB_DIR)/assens_tile_$*.lib TIMING_OUT=$(@D) \
		$(TIMING_STA) $(TIMING_SCRIPTS)/tile_views.tcl > $(@D)/log.txt 2>&1 || { grep -v '^Warning' $(@D)/log.txt | tail -n 20; exit 1; }
	@grep -E '^[0-9:]+ wrote' $(@D)/log.txt

# The tile's own clock tree, timed as its flow does
$(TIMING_BUILD)/tile_clock_SS/clock.tsv: $(call content,$(TIMING_TILE_INPUTS) $(TIMING_TILE_SDC) $(TIMING_SCRIPTS)/tile_clock.tcl $(TIMING_COMMON))
	@mkdir -p $(@D)
	@TIMING_CORNER=SS TILE_SDC=$(TIMING_TILE_SDC) TILE_NETLIST=$(TIMING_TILE_DIR)/assens_tile.v \
		TILE_SPEF=$(TIMING_TILE_DIR)/assens_tile.spef TIMING_OUT=$(@D) \
		$(TIMING_STA) $(TIMING_SCRIPTS)/tile_clock.tcl > $(@D)/log.txt 2>&1 || { grep -v '^Warning' $(@D)/log.txt | tail -n 20; exit 1; }

# Block clock arrival from the pin, flat, one corner a session
$(TIMING_ARRIVAL_RUNS): $(TIMING_BUILD)/clock_%/arrival.tsv: \
		$(call content,$(TIMING_TOP_INPUTS) $(TIMING_TILE_INPUTS) $(TIMING_ARRIVAL_SDC) $(TIMING_SCRIPTS)/clock_arrival.tcl $(TIMING_COMMON))
	@mkdir -p $(@D)
	@echo "clock arrival at $*, log in $(@D)/log.txt"
	@TIMING_CORNER=$* BLOCK_SDC=$(TIMING_ARRIVAL_SDC) TOP_NETLIST=$(TIMING_TOP_DIR)/assens_tx.v TOP_SPEF=$(TIMING_TOP_DIR)/assens_tx.spef \
		TILE_NETLIST=$(TIMING_TILE_DIR)/assens_tile.v TILE_SPEF=$(TIMING_TILE_DIR)/assens_tile.spef TIMING_OUT=$(@D) \
		$(TIMING_STA) $(TIMING_SCRIPTS)/clock_arrival.tcl > $(@D)/log.txt 2>&1 || { grep -v '^Warning' $(@D)/log.txt | tail -n 20; exit 1; }
	@grep -E '^[0-9:]+ $* ' $(@D)/log.txt

# Cell mix, areas and channels of each level
$(TIMING_BUILD)/layout/tile.tsv: \
		$(call content,$(TIMING_TILE_DIR)/assens_tile.def $(TIMING_TILE_SYNTH) $(TIMING_SCRIPTS)/layout_figures.tcl $(TIMING_COMMON))
	@mkdir -p $(@D)
	@LAYOUT_LEVEL=tile LAYOUT_DEF=$(TIMING_TILE_DIR)/assens_tile.def SYNTH_NETLIST=$(TIMING_TILE_SYNTH) FIGURES_OUT=$@ \
		$(TIMING_OPENROAD) $(TIMING_SCRIPTS)/layout_figures.tcl > $(@D)/tile.log 2>&1 || { tail -n 20 $(@D)/tile.log; exit 1; }

$(TIMING_BUILD)/layout/top.tsv: $(call content,$(TIMING_TOP_DIR)/assens_tx.def $(TIMING_TOP_SYNTH) \
		$(TIMING_TILE_DIR)/assens_tile.lef $(TIMING_SCRIPTS)/layout_figures.tcl $(TIMING_COMMON))
	@mkdir -p $(@D)
	@LAYOUT_LEVEL=top LAYOUT_DEF=$(TIMING_TOP_DIR)/assens_tx.def SYNTH_NETLIST=$(TIMING_TOP_SYNTH) TILE_LEF=$(TIMING_TILE_DIR)/assens_tile.lef FIGURES_OUT=$@ \
		$(TIMING_OPENROAD) $(TIMING_SCRIPTS)/layout_figures.tcl > $(@D)/top.log 2>&1 || { tail -n 20 $(@D)/top.log; exit 1; }

# Checks
.PHONY: check-timing check-flat-timing check-views check-clock check-cells check-utilization \
	timing-inputs-flat timing-inputs-views timing-inputs-clock timing-inputs-layout
check-timing: check-views check-clock check-cells check-utilization check-flat-timing

timing-inputs-flat:
	$(call timing_require,$(TIMING_TOP_INPUTS) $(TIMING_TILE_INPUTS) $(TIMING_TILE_LIBS) $(TIMING_BLOCK_SDC),flat timing)
timing-inputs-views:
	$(call timing_require,$(TIMING_TILE_INPUTS) $(TIMING_TILE_LIBS),tile views)
timing-inputs-clock:
	$(call timing_require,$(TIMING_TOP_INPUTS) $(TIMING_TILE_INPUTS),clock trees)
timing-inputs-layout:
	$(call timing_require,$(TIMING_TILE_DIR)/assens_tile.def $(TIMING_TOP_DIR)/assens_tx.def $(TIMING_TILE_DIR)/assens_tile.lef \
		$(TIMING_TILE_SYNTH) $(TIMING_TOP_SYNTH),layout figures)

check-flat-timing: timing-inputs-flat $(TIMING_BLOCK_RUNS)
	@$(TCLSH) $(TIMING_SCRIPTS)/check_flat.tcl

check-views: timing-inputs-views $(TIMING_VIEW_RUNS)
	@$(TCLSH) $(TIMING_SCRIPTS)/check_views.tcl

check-clock: timing-inputs-clock $(TIMING_BUILD)/tile_clock_SS/clock.tsv $(TIMING_BUILD)/flat_func_SS/summary.tsv $(TIMING_ARRIVAL_RUNS)
	@$(TCLSH) $(TIMING_SCRIPTS)/check_clock.tcl

# One changed figure for each of the flat, view, clock and cell checks, on a
# copy of the results, must fail that check
.PHONY: check-timing-bad
check-timing-bad: check-flat-timing check-views check-clock check-cells
	@TIMING_BUILD=$(TIMING_BUILD) TCLSH=$(TCLSH) scripts/timing_bad.sh

check-cells: timing-inputs-layout $(TIMING_LAYOUT_RUNS)
	@$(TCLSH) $(TIMING_SCRIPTS)/check_cells.tcl

check-utilization: timing-inputs-layout $(TIMING_LAYOUT_RUNS)
	@$(TCLSH) $(TIMING_SCRIPTS)/check_utilization.tcl

# The block's latest flop at FF 120 ps later, on a copy of the results, must
# fail the clock check at that corner
.PHONY: check-clock-bad
check-clock-bad: check-clock
	@rm -rf build/checks/clock-bad && mkdir -p build/checks && cp -r $(TIMING_BUILD) build/checks/clock-bad
	@awk -F'\t' -v OFS='\t' '$$1 == "block" { $$5 += 120 } { print }' $(TIMING_BUILD)/clock_FF/arrival.tsv \
		> build/checks/clock-bad/clock_FF/arrival.tsv
	@TIMING_BUILD=build/checks/clock-bad scripts/expect_failure.sh 'block skew at FF .* over' \
		build/checks/bad/clock-corners.log $(TCLSH) $(TIMING_SCRIPTS)/check_clock.tcl
