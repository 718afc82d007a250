# Release 1.3 rules: revision 1.2's synthesis and the metal-only ECO on
# release 1.2's routed top

METAL_BUILD ?= build/metal/top
METAL_FINAL = $(METAL_BUILD)/final
METAL_SYNTH = $(SYNTH_BUILD)/assens_tx_metal/synth.v
METAL_START = $(TOP_1100)/15_finish.odb
METAL_SDC = constraints/assens_tx_metal.func.sdc
METAL_THREADS ?= 8
METAL_SCRIPTS = flow/metal/patch.tcl flow/top/settings.tcl $(wildcard flow/common/*.tcl)
METAL_TILE = $(TILE_1100)/final
METAL_TILE_VIEWS = $(METAL_TILE)/assens_tile.lef $(foreach corner,SS TT FF,$(METAL_TILE)/assens_tile_$(corner).lib)
METAL_ENV = TOP_BUILD=$(METAL_BUILD) TILE_BUILD=$(TILE_1100) TOP_SDC=$(METAL_SDC) METAL_THREADS=$(METAL_THREADS)

# Revision 1.2 synthesized as release 1.2's top was, for the equivalence
# check of the ECO
$(METAL_SYNTH): SYNTH_RTL = $(RELEASE_1_3_SOURCE)/rtl
$(METAL_SYNTH): SYNTH_LEVEL = assens_tx
$(METAL_SYNTH): SYNTH_SDC = constraints/assens_tx_1100.func.sdc
$(METAL_SYNTH): SYNTH_EFFORT = high
$(METAL_SYNTH): $(RELEASE_1_3_SOURCE)/checked $(call content,$(RELEASE_1_3_SOURCE)/rtl.sha256 \
		constraints/assens_tx_1100.func.sdc $(SYNTH_SCRIPT))
	$(synth_recipe)

# The start is release 1.2's final top, whose DEF must keep its digest
$(METAL_BUILD)/start.ok: $(call content,$(METAL_START) $(TOP_1100)/final/assens_tx.def eco/release-1.2.sha256)
	@mkdir -p $(@D)
	@grep ' $(TOP_1100)/final/assens_tx.def$$' eco/release-1.2.sha256 | sha256sum -c --quiet \
		|| { echo "metal: $(TOP_1100)/final/assens_tx.def is not release 1.2's"; exit 1; }
	@echo "metal: the start is release 1.2's final top"
	@touch $@

# Rewire the spares on the released database
$(METAL_BUILD)/1_patch.odb: $(METAL_BUILD)/start.ok $(call content,$(METAL_START) flow/metal/1_patch.tcl $(METAL_SCRIPTS))
	@mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/reports
	@echo "metal stage 1_patch, log in $(METAL_BUILD)/logs/1_patch.log"
	@$(METAL_ENV) METAL_START=$(METAL_START) $(PNR_TOOL) $(PNR_FLAGS) -log $(METAL_BUILD)/logs/1_patch.log flow/metal/1_patch.tcl \
		> /dev/null 2>&1 || { tail -n 30 $(METAL_BUILD)/logs/1_patch.log; exit 1; }
	@grep -h -E '^metal ' $(METAL_BUILD)/logs/1_patch.log
$(METAL_BUILD)/1_patch.def $(METAL_BUILD)/reports/metal_nets.txt: $(call content,$(METAL_BUILD)/1_patch.odb) ;

# Route the changed nets with every other net held as special wiring, and
# put their wires into the patched DEF
$(METAL_BUILD)/held.def: $(call content,$(METAL_BUILD)/1_patch.def $(METAL_BUILD)/reports/metal_nets.txt flow/metal/held_nets.py)
	@$(PYTHON) flow/metal/held_nets.py $(METAL_BUILD)/1_patch.def $(METAL_BUILD)/reports/metal_nets.txt $@ \
		--released-pins $(METAL_BUILD)/reports/released_pins.txt

$(METAL_BUILD)/held_routed.def: $(call content,$(METAL_BUILD)/held.def flow/metal/2_route.tcl $(METAL_TILE)/assens_tile.lef)
	@echo "metal stage 2_route, log in $(METAL_BUILD)/logs/2_route.log"
	@METAL_BUILD=$(METAL_BUILD) METAL_THREADS=$(METAL_THREADS) TILE_LEF=$(METAL_TILE)/assens_tile.lef \
		METAL_BRANCHES="$$(awk '$$2 == "branch" {printf "%s ", $$1}' $(METAL_BUILD)/reports/metal_nets.txt)" \
		$(PNR_TOOL) $(PNR_FLAGS) -log $(METAL_BUILD)/logs/2_route.log flow/metal/2_route.tcl \
		> /dev/null 2>&1 || { tail -n 30 $(METAL_BUILD)/logs/2_route.log; exit 1; }
	@grep -h -E '^metal |DRT-9910' $(METAL_BUILD)/logs/2_route.log || true

$(METAL_BUILD)/2_route.def: $(call content,$(METAL_BUILD)/1_patch.def $(METAL_BUILD)/held_routed.def flow/metal/splice.py)
	@$(PYTHON) flow/metal/splice.py $(METAL_BUILD)/1_patch.def $(METAL_BUILD)/held_routed.def \
		$(METAL_BUILD)/reports/metal_nets.txt $@

# Check the rules and write the final views
$(METAL_BUILD)/15_finish.odb: $(call content,$(METAL_BUILD)/2_route.def flow/metal/3_finish.tcl $(METAL_SCRIPTS) $(METAL_TILE)/assens_tile.lef)
	@echo "metal stage 3_finish, log in $(METAL_BUILD)/logs/3_finish.log"
	@$(METAL_ENV) $(PNR_TOOL) $(PNR_FLAGS) -log $(METAL_BUILD)/logs/3_finish.log flow/metal/3_finish.tcl \
		> /dev/null 2>&1 || { tail -n 30 $(METAL_BUILD)/logs/3_finish.log; exit 1; }
	@grep -h -E 'check_drc|^metal ' $(METAL_BUILD)/logs/3_finish.log
$(METAL_FINAL)/assens_tx.def $(METAL_FINAL)/assens_tx.v $(METAL_FINAL)/assens_tx.spef: $(call content,$(METAL_BUILD)/15_finish.odb) ;

$(METAL_FINAL)/assens_tx.gds: $(call content,$(METAL_FINAL)/assens_tx.def $(METAL_TILE)/assens_tile.gds \
		$(METAL_TILE)/assens_tile.lef flow/common/stream.py)
	@echo "metal stream-out, log in $(METAL_BUILD)/logs/stream.log"
	@$(STREAM_TOOL) flow/common/stream.py $(METAL_FINAL)/assens_tx.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top assens_tx \
		--allow-empty 'fakeram_.*' \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(METAL_TILE)/assens_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
		--cells $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(METAL_TILE)/assens_tile.gds \
		> $(METAL_BUILD)/logs/stream.log 2>&1 || { tail -n 30 $(METAL_BUILD)/logs/stream.log; exit 1; }
	@grep -h -E '^(cells|blocks|wrote)' $(METAL_BUILD)/logs/stream.log

# Views of the ECO'd block, each corner in a session of its own
$(TOP_VIEW_CORNERS:%=$(METAL_FINAL)/assens_tx_%.lib): $(METAL_FINAL)/assens_tx_%.lib: \
		$(call content,$(METAL_BUILD)/15_finish.odb $(METAL_FINAL)/assens_tx.spef flow/top/16_views.tcl tools/pnr_views.tcl \
		$(METAL_SCRIPTS) $(METAL_SDC) $(METAL_TILE_VIEWS))
	@echo "metal block timing view at $*, log in $(METAL_BUILD)/logs/16_views_$*.log"
	@$(METAL_ENV) VIEW_CORNER=$* VIEW_SCRIPT=flow/top/16_views.tcl $(PNR_TOOL) $(PNR_FLAGS) -log $(METAL_BUILD)/logs/16_views_$*.log \
		tools/pnr_views.tcl > /dev/null 2>&1 || { tail -n 30 $(METAL_BUILD)/logs/16_views_$*.log; exit 1; }
	@grep -h -E '^(worst slack|abstract)' $(METAL_BUILD)/logs/16_views_$*.log
$(METAL_FINAL)/assens_tx.lef: $(call content,$(METAL_FINAL)/assens_tx_SS.lib) ;

# Timing of both modes at SS and FF, each in a session of its own
METAL_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(METAL_BUILD)/reports/timing_$(mode)_$(corner).txt))
$(METAL_REPORTS): $(METAL_BUILD)/reports/timing_%.txt: $(call content,$(METAL_BUILD)/15_finish.odb $(METAL_FINAL)/assens_tx.spef \
		flow/metal/4_report.tcl $(METAL_SCRIPTS) constraints/assens_tx_metal.func.sdc constraints/assens_tx_metal.shift.sdc $(METAL_TILE_VIEWS))
	@set -- $(subst _, ,$*); \
	$(METAL_ENV) REPORT_MODE=$$1 REPORT_CORNER=$$2 $(PNR_TOOL) $(PNR_FLAGS) -log $(METAL_BUILD)/logs/4_report_$*.log \
		flow/metal/4_report.tcl > /dev/null 2>&1 || { tail -n 30 $(METAL_BUILD)/logs/4_report_$*.log; exit 1; }
	@grep -h '^metal timing' $(METAL_BUILD)/logs/4_report_$*.log > $@
	@cat $@

.PHONY: metal-synth metal-patch metal-final metal-views metal-report
metal-synth: $(METAL_SYNTH)
metal-patch: $(METAL_BUILD)/1_patch.odb
metal-final: $(METAL_FINAL)/assens_tx.def $(METAL_FINAL)/assens_tx.v $(METAL_FINAL)/assens_tx.spef $(METAL_FINAL)/assens_tx.gds
metal-views: $(METAL_FINAL)/assens_tx.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(METAL_FINAL)/assens_tx_$(corner).lib)
metal-report: $(METAL_REPORTS)
