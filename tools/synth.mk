# Synthesis rules

SYNTH_TOOL ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_VT ?= LVT RVT
SYNTH_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_BUILD ?= build
SYNTH_RTL ?= rtl

SYNTH_FILES_assens_tile = $(SYNTH_RTL)/assens_pkg.sv $(wildcard $(SYNTH_RTL)/common/*.sv) $(wildcard $(SYNTH_RTL)/tile/*.sv)
SYNTH_FILES_assens_tx = $(SYNTH_FILES_assens_tile) $(wildcard $(SYNTH_RTL)/top/*.sv) $(SYNTH_RTL)/assens_tx.sv

# The level is the folder's name unless a rule sets SYNTH_LEVEL, and the
# script reads the level's functional constraints at medium effort unless
# SYNTH_SDC and SYNTH_EFFORT name others
SYNTH_LEVEL = $(notdir $(@D))
SYNTH_SDC =
SYNTH_EFFORT =

define synth_recipe
	@mkdir -p $(@D)
	@printf '%s\n' $(SYNTH_FILES_$(SYNTH_LEVEL)) > $(@D)/files.txt
	@echo "synthesis of $(SYNTH_LEVEL) into $(@D), log in $(@D)/synth.log"
	@SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
		$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(SYNTH_LEVEL) $(@D)/files.txt $(@D) $(SYNTH_VT) \
		> $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt
endef

$(SYNTH_BUILD)/assens_tile/synth.v: $(call content,$(SYNTH_FILES_assens_tile) constraints/assens_tile.func.sdc $(SYNTH_SCRIPT))
	$(synth_recipe)

# Release 1.0's top from its rebuilt sources
$(SYNTH_BUILD)/assens_tx/synth.v: SYNTH_RTL = $(RELEASE_1_0_SOURCE)/rtl
$(SYNTH_BUILD)/assens_tx/synth.v: $(RELEASE_1_0_SOURCE)/checked $(call content,$(RELEASE_1_0_SOURCE)/rtl.sha256 \
		constraints/assens_tx.func.sdc $(SYNTH_SCRIPT))
	$(synth_recipe)

# Release 1.2, dsp_clk at 0.909 ns: both levels from rtl/ at high effort
SYNTH_1100_TILE = $(SYNTH_BUILD)/assens_tile_1100/synth.v
SYNTH_1100_TOP = $(SYNTH_BUILD)/assens_tx_1100/synth.v

$(SYNTH_1100_TILE): SYNTH_LEVEL = assens_tile
$(SYNTH_1100_TILE): SYNTH_SDC = constraints/assens_tile_1100.func.sdc
$(SYNTH_1100_TILE): SYNTH_EFFORT = high
$(SYNTH_1100_TILE): $(call content,$(SYNTH_FILES_assens_tile) constraints/assens_tile_1100.func.sdc $(SYNTH_SCRIPT))
	$(synth_recipe)

$(SYNTH_1100_TOP): SYNTH_LEVEL = assens_tx
$(SYNTH_1100_TOP): SYNTH_SDC = constraints/assens_tx_1100.func.sdc
$(SYNTH_1100_TOP): SYNTH_EFFORT = high
$(SYNTH_1100_TOP): $(call content,$(SYNTH_FILES_assens_tx) constraints/assens_tx_1100.func.sdc $(SYNTH_SCRIPT))
	$(synth_recipe)

.PHONY: synth synth-assens_tile synth-assens_tx synth-1100
synth-1100: $(SYNTH_1100_TILE) $(SYNTH_1100_TOP)
synth: synth-assens_tile synth-assens_tx
synth-assens_tile: $(SYNTH_BUILD)/assens_tile/synth.v
synth-assens_tx: $(SYNTH_BUILD)/assens_tx/synth.v
