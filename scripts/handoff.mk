# Hand-off views and their checks

HANDOFF ?= build/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_TILE = $(HANDOFF)/assens_tile
HANDOFF_TOP = $(HANDOFF)/assens_tx
HANDOFF_SCRIPT = scripts/timing/handoff_sdc.tcl

# Each mode's constraints, and the notes that go with the views
HANDOFF_SDC_tile_func ?= constraints/assens_tile.func.sdc
HANDOFF_SDC_tile_shift ?= constraints/assens_tile.shift.sdc
HANDOFF_SDC_top_func ?= constraints/assens_tx.func.sdc
HANDOFF_SDC_top_shift ?= constraints/assens_tx.shift.sdc
HANDOFF_NOTES ?=
HANDOFF_EXTRA ?=

# Constraints, resolved at each mode and corner
# The committed constraints take the port budgets' clock edge from the
# sign-off installation's mean-arrival procedures. A flat session of the
# final layout runs them, and the figures are written as plain delays.
HANDOFF_TILE_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/assens_tile.$(mode).$(corner).sdc))
HANDOFF_TOP_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/assens_tx.$(mode).$(corner).sdc))
HANDOFF_INNER_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/assens_tx.$(mode).inner.sdc)

$(HANDOFF_TILE_SDC): $(HANDOFF_TILE)/assens_tile.%.sdc: \
		$(call content,$(TIMING_TILE_INPUTS) $(HANDOFF_SDC_tile_func) $(HANDOFF_SDC_tile_shift) $(HANDOFF_SCRIPT) $(TIMING_COMMON))
	@mkdir -p $(@D) $(TIMING_BUILD)/handoff_tile_$*
	@echo "tile constraints $*, log in $(TIMING_BUILD)/handoff_tile_$*/log.txt"
	@HANDOFF_LEVEL=tile TIMING_CORNER=$(lastword $(subst ., ,$*)) MODE_SDC=$(HANDOFF_SDC_tile_$(firstword $(subst ., ,$*))) \
		TILE_NETLIST=$(TIMING_TILE_DIR)/assens_tile.v TILE_SPEF=$(TIMING_TILE_DIR)/assens_tile.spef SDC_OUT=$@ \
		$(TIMING_STA) $(HANDOFF_SCRIPT) > $(TIMING_BUILD)/handoff_tile_$*/log.txt 2>&1 \
		|| { grep -v '^Warning' $(TIMING_BUILD)/handoff_tile_$*/log.txt | tail -n 20; rm -f $@; exit 1; }

# The functional sessions of the block also write its port slacks
$(HANDOFF_TOP_SDC): $(HANDOFF_TOP)/assens_tx.%.sdc: \
		$(call content,$(TIMING_TOP_INPUTS) $(TIMING_TILE_INPUTS) $(HANDOFF_SDC_top_func) $(HANDOFF_SDC_top_shift) $(HANDOFF_SCRIPT) \
		$(TIMING_COMMON))
	@mkdir -p $(@D) $(TIMING_BUILD)/handoff_top_$*
	@echo "block constraints $*, log in $(TIMING_BUILD)/handoff_top_$*/log.txt"
	@HANDOFF_LEVEL=top TIMING_CORNER=$(lastword $(subst ., ,$*)) MODE_SDC=$(HANDOFF_SDC_top_$(firstword $(subst ., ,$*))) \
		TOP_NETLIST=$(TIMING_TOP_DIR)/assens_tx.v TOP_SPEF=$(TIMING_TOP_DIR)/assens_tx.spef \
		TILE_NETLIST=$(TIMING_TILE_DIR)/assens_tile.v TILE_SPEF=$(TIMING_TILE_DIR)/assens_tile.spef SDC_OUT=$@ \
		INNER_SDC_OUT=$(TIMING_BUILD)/handoff_top_$*/inner.sdc PORTS_OUT=$(TIMING_BUILD)/handoff_top_$*/ports.tsv \
		$(TIMING_STA) $(HANDOFF_SCRIPT) > $(TIMING_BUILD)/handoff_top_$*/log.txt 2>&1 \
		|| { grep -v '^Warning' $(TIMING_BUILD)/handoff_top_$*/log.txt | tail -n 20; rm -f $@; exit 1; }
	@grep -h '^# .* port budgets count from' $@

# The exceptions inside the block are the same at every corner
$(HANDOFF_INNER_SDC): $(HANDOFF_TOP)/assens_tx.%.inner.sdc: $(HANDOFF_TOP)/assens_tx.%.SS.sdc
	cp $(TIMING_BUILD)/handoff_top_$*.SS/inner.sdc $@

$(foreach corner,$(HANDOFF_CORNERS),$(TIMING_BUILD)/handoff_top_func.$(corner)/ports.tsv): \
	$(TIMING_BUILD)/handoff_top_func.%/ports.tsv: $(HANDOFF_TOP)/assens_tx.func.%.sdc ;

# Views of both levels
HANDOFF_TILE_VIEWS = $(addprefix $(HANDOFF_TILE)/assens_tile,.lef .gds .v .spef $(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_TOP)/assens_tx,.lef .gds .v .spef .def $(HANDOFF_CORNERS:%=_%.lib))

$(HANDOFF_TILE_VIEWS): $(HANDOFF_TILE)/%: $(TILE_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_VIEWS): $(HANDOFF_TOP)/%: $(TOP_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES = $(HANDOFF_TILE_VIEWS) $(HANDOFF_TILE_SDC) $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_SDC) $(HANDOFF_INNER_SDC) \
	$(if $(HANDOFF_NOTES),$(HANDOFF)/$(notdir $(HANDOFF_NOTES))) $(HANDOFF_EXTRA)

ifneq ($(HANDOFF_NOTES),)
$(HANDOFF)/$(notdir $(HANDOFF_NOTES)): $(HANDOFF_NOTES)
	@mkdir -p $(@D)
	cp $< $@
endif

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > SHA256SUMS
	@echo "hand-off views in $(HANDOFF):"
	@ls -l $(HANDOFF_TILE) $(HANDOFF_TOP)

# Block views against the flat layout, on every port at each corner
BLOCK_MODEL_RUNS = $(foreach corner,$(VIEW_CORNERS),$(TIMING_BUILD)/block_model_$(corner)/ports.tsv)
BLOCK_LAYOUT_RUNS = $(foreach corner,$(VIEW_CORNERS),$(TIMING_BUILD)/handoff_top_func.$(corner)/ports.tsv)

$(BLOCK_MODEL_RUNS): $(TIMING_BUILD)/block_model_%/ports.tsv: $(call content,$(HANDOFF_TOP)/assens_tx_%.lib \
		$(HANDOFF_TOP)/assens_tx.v $(HANDOFF_TOP)/assens_tx.func.%.sdc scripts/timing/block_model.tcl $(TIMING_COMMON))
	@mkdir -p $(@D)
	@TIMING_CORNER=$* BLOCK_LIB=$(HANDOFF_TOP)/assens_tx_$*.lib BLOCK_NETLIST=$(HANDOFF_TOP)/assens_tx.v \
		BLOCK_SDC=$(HANDOFF_TOP)/assens_tx.func.$*.sdc TIMING_OUT=$(@D) \
		$(TIMING_STA) scripts/timing/block_model.tcl > $(@D)/log.txt 2>&1 || { grep -v '^Warning' $(@D)/log.txt | tail -n 20; exit 1; }
	@grep -E '^[0-9:]+ wrote' $(@D)/log.txt

.PHONY: check-block-views check-block-views-bad
check-block-views: $(BLOCK_MODEL_RUNS) $(BLOCK_LAYOUT_RUNS) $(HANDOFF_INNER_SDC)
	@$(TCLSH) scripts/timing/check_block_views.tcl

# The TT view in place of the SS view must fail
check-block-views-bad: $(BLOCK_LAYOUT_RUNS) $(HANDOFF_TOP)/assens_tx_TT.lib
	@mkdir -p $(TIMING_BUILD)/block_model_bad_SS
	@echo "block view check with the TT view standing for SS, which must fail"
	@TIMING_CORNER=SS BLOCK_LIB=$(HANDOFF_TOP)/assens_tx_TT.lib BLOCK_NETLIST=$(HANDOFF_TOP)/assens_tx.v \
		BLOCK_SDC=$(HANDOFF_TOP)/assens_tx.func.SS.sdc TIMING_OUT=$(TIMING_BUILD)/block_model_bad_SS \
		$(TIMING_STA) scripts/timing/block_model.tcl > $(TIMING_BUILD)/block_model_bad_SS/log.txt 2>&1
	@VIEW_CORNERS=SS BLOCK_MODEL_PREFIX=block_model_bad scripts/expect_failure.sh '^FAIL block views' \
		build/checks/bad/block-views.log $(TCLSH) scripts/timing/check_block_views.tcl

# The hand-off folder read as the chip will, with the sign-off installation
# hidden
CHECK_HANDOFF = scripts/handoff/check_handoff.sh

.PHONY: check-handoff check-handoff-bad
check-handoff: handoff
	@HANDOFF_TOP_DEF=$(TOP_FINAL)/assens_tx.def HANDOFF_TILE_DEF=$(TILE_FINAL)/assens_tile.def \
		CHECK_WORK=build/checks/handoff $(CHECK_HANDOFF) $(HANDOFF)

# A copy whose block abstract is one column of sites wider than the layout,
# and a copy without the block's FF view, must each fail. The copies link
# the good files and write the changed ones anew.
HANDOFF_BAD = build/checks/handoff-bad
check-handoff-bad: handoff
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD) build/checks/bad
	@cp -al $(HANDOFF) $(HANDOFF_BAD)/wide && cp -al $(HANDOFF) $(HANDOFF_BAD)/no_ff
	@rm $(HANDOFF_BAD)/wide/assens_tx/assens_tx.lef
	@awk '/^  SIZE / && !done {$$2 = $$2 + 0.054; done = 1; print "  " $$0; next} {print}' $(HANDOFF)/assens_tx/assens_tx.lef \
		> $(HANDOFF_BAD)/wide/assens_tx/assens_tx.lef
	@rm $(HANDOFF_BAD)/no_ff/assens_tx/assens_tx_FF.lib
	@status=0; \
	echo "hand-off check with the wider abstract, which must fail"; \
	HANDOFF_TOP_DEF=$(TOP_FINAL)/assens_tx.def HANDOFF_TILE_DEF=$(TILE_FINAL)/assens_tile.def CHECK_WORK=$(HANDOFF_BAD)/wide.work \
		scripts/expect_failure.sh '^  outline of the abstract .* is not that of the layout' build/checks/bad/handoff-wide.log \
		$(CHECK_HANDOFF) $(HANDOFF_BAD)/wide || status=1; \
	echo "hand-off check without the FF view, which must fail"; \
	HANDOFF_TOP_DEF=$(TOP_FINAL)/assens_tx.def HANDOFF_TILE_DEF=$(TILE_FINAL)/assens_tile.def CHECK_WORK=$(HANDOFF_BAD)/no_ff.work \
		scripts/expect_failure.sh '^  missing or empty: .*assens_tx_FF\.lib' build/checks/bad/handoff-no-ff.log \
		$(CHECK_HANDOFF) $(HANDOFF_BAD)/no_ff || status=1; \
	exit $$status
