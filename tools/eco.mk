# Release 1.1 rules: synthesis of its sources, the ECO on the released top
# and its views

ECO_BUILD ?= build/eco
ECO_TOP = $(ECO_BUILD)/top
ECO_FINAL = $(ECO_TOP)/final
ECO_SYNTH = $(ECO_BUILD)/assens_tx/synth.v
ECO_START = $(TOP_BUILD)/15_finish.odb
ECO_SCRIPTS = flow/eco/patch.tcl $(TOP_SCRIPTS)

# Synthesize release 1.1's rebuilt sources with the released script and
# constraints
$(ECO_SYNTH): SYNTH_RTL = $(RELEASE_1_1_SOURCE)/rtl
$(ECO_SYNTH): $(RELEASE_1_1_SOURCE)/checked $(call content,$(RELEASE_1_1_SOURCE)/rtl.sha256 \
		constraints/assens_tx.func.sdc $(SYNTH_SCRIPT))
	$(synth_recipe)

# Cones of the registers that the change alters, from both netlists
$(ECO_TOP)/patch.tcl: $(call content,$(SYNTH_BUILD)/assens_tx/synth.v $(ECO_SYNTH) $(TOP_FINAL)/assens_tx.v \
		scripts/eco_cones.py scripts/cell_models.py)
	@mkdir -p $(ECO_TOP)/logs
	@echo "eco cones, log in $(ECO_TOP)/logs/cones.log"
	@$(PYTHON) scripts/eco_cones.py --lib-dir $(SYNTH_LIB_DIR) --old $(SYNTH_BUILD)/assens_tx/synth.v --new $(ECO_SYNTH) \
		--layout $(TOP_FINAL)/assens_tx.v --patch $@ > $(ECO_TOP)/logs/cones.log 2>&1 || { tail -n 20 $(ECO_TOP)/logs/cones.log; rm -f $@; exit 1; }
	@grep -E '^eco cones: ([0-9]+ endpoints|changed|wrote)' $(ECO_TOP)/logs/cones.log

# The patch on the released routed database, then its final views
$(ECO_TOP)/1_patch.odb: $(call content,$(ECO_START) $(ECO_TOP)/patch.tcl flow/eco/1_patch.tcl $(ECO_SCRIPTS) $(TOP_SDC) \
		$(TILE_FINAL_VIEWS))
	@mkdir -p $(ECO_TOP)/logs
	@echo "eco stage 1_patch, log in $(ECO_TOP)/logs/1_patch.log"
	@TOP_BUILD=$(ECO_TOP) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_TOP)/patch.tcl \
		/usr/bin/time -f "eco stage 1_patch wall %e s, peak %M kB" -o $(ECO_TOP)/logs/1_patch.time \
		$(PNR_TOOL) $(PNR_FLAGS) -log $(ECO_TOP)/logs/1_patch.log flow/eco/1_patch.tcl > /dev/null 2>&1 \
		|| { tail -n 30 $(ECO_TOP)/logs/1_patch.log; exit 1; }
	@cat $(ECO_TOP)/logs/1_patch.time
	@grep -h -E '^eco ' $(ECO_TOP)/logs/1_patch.log

$(ECO_TOP)/15_finish.odb: $(call content,$(ECO_TOP)/1_patch.odb flow/eco/2_finish.tcl $(ECO_SCRIPTS) $(TOP_SDC) $(TILE_FINAL_VIEWS))
	@echo "eco stage 2_finish, log in $(ECO_TOP)/logs/2_finish.log"
	@TOP_BUILD=$(ECO_TOP) $(PNR_TOOL) $(PNR_FLAGS) -log $(ECO_TOP)/logs/2_finish.log flow/eco/2_finish.tcl > /dev/null 2>&1 \
		|| { tail -n 30 $(ECO_TOP)/logs/2_finish.log; exit 1; }

$(ECO_FINAL)/assens_tx.def $(ECO_FINAL)/assens_tx.v $(ECO_FINAL)/assens_tx.spef: $(call content,$(ECO_TOP)/15_finish.odb) ;

# Stream the ECO's DEF as the released top's
$(ECO_FINAL)/assens_tx.gds: $(call content,$(ECO_FINAL)/assens_tx.def $(TILE_BUILD)/final/assens_tile.gds \
		$(TILE_BUILD)/final/assens_tile.lef flow/common/stream.py)
	@echo "eco stream-out, log in $(ECO_TOP)/logs/stream.log"
	@$(STREAM_TOOL) flow/common/stream.py $(ECO_FINAL)/assens_tx.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top assens_tx \
		--allow-empty 'fakeram_.*' \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(TILE_BUILD)/final/assens_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
		--cells $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_BUILD)/final/assens_tile.gds \
		> $(ECO_TOP)/logs/stream.log 2>&1 || { tail -n 30 $(ECO_TOP)/logs/stream.log; exit 1; }
	@grep -h -E '^(cells|blocks|wrote)' $(ECO_TOP)/logs/stream.log

# Views of the ECO'd block, each corner in a session of its own
$(TOP_VIEW_CORNERS:%=$(ECO_FINAL)/assens_tx_%.lib): $(ECO_FINAL)/assens_tx_%.lib: \
		$(call content,$(ECO_TOP)/15_finish.odb $(ECO_FINAL)/assens_tx.spef flow/top/16_views.tcl tools/pnr_views.tcl $(TOP_SCRIPTS) \
		$(TOP_SDC) $(TILE_BUILD)/final/assens_tile.lef $(TILE_BUILD)/final/assens_tile_%.lib)
	@echo "eco block timing view at $*, log in $(ECO_TOP)/logs/16_views_$*.log"
	@TOP_BUILD=$(ECO_TOP) VIEW_CORNER=$* VIEW_SCRIPT=flow/top/16_views.tcl $(PNR_TOOL) $(PNR_FLAGS) -log $(ECO_TOP)/logs/16_views_$*.log \
		tools/pnr_views.tcl > /dev/null 2>&1 || { tail -n 30 $(ECO_TOP)/logs/16_views_$*.log; exit 1; }
	@grep -h -E '^(worst slack|abstract)' $(ECO_TOP)/logs/16_views_$*.log
$(ECO_FINAL)/assens_tx.lef: $(call content,$(ECO_FINAL)/assens_tx_SS.lib) ;

.PHONY: eco-synth eco-patch eco-final eco-views
eco-synth: $(ECO_SYNTH)
eco-patch: $(ECO_TOP)/1_patch.odb
eco-final: $(ECO_FINAL)/assens_tx.def $(ECO_FINAL)/assens_tx.v $(ECO_FINAL)/assens_tx.spef $(ECO_FINAL)/assens_tx.gds
eco-views: $(ECO_FINAL)/assens_tx.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_FINAL)/assens_tx_$(corner).lib)

# Setup and hold of the released and the ECO'd top in both modes at SS and
# FF, each in a session of its own
ECO_REPORTS = $(foreach label,released eco,$(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_TOP)/reports/timing_$(label)_$(mode)_$(corner).txt)))
ECO_REPORT_DB_released = $(TOP_BUILD)/15_finish.odb
ECO_REPORT_SPEF_released = $(TOP_FINAL)/assens_tx.spef
ECO_REPORT_DB_eco = $(ECO_TOP)/15_finish.odb
ECO_REPORT_SPEF_eco = $(ECO_FINAL)/assens_tx.spef

$(ECO_REPORTS): $(ECO_TOP)/reports/timing_%.txt: $(call content,$(ECO_REPORT_DB_released) $(ECO_REPORT_SPEF_released) \
		$(ECO_REPORT_DB_eco) $(ECO_REPORT_SPEF_eco) flow/eco/3_report.tcl $(TOP_SCRIPTS) constraints/assens_tx.func.sdc \
		constraints/assens_tx.shift.sdc $(TILE_FINAL_VIEWS))
	@mkdir -p $(@D) $(ECO_TOP)/logs
	@set -- $(subst _, ,$*); \
	REPORT_LABEL=$$1 REPORT_MODE=$$2 REPORT_CORNER=$$3 REPORT_DB=$(ECO_REPORT_DB_$(firstword $(subst _, ,$*))) \
		REPORT_SPEF=$(ECO_REPORT_SPEF_$(firstword $(subst _, ,$*))) \
		$(PNR_TOOL) $(PNR_FLAGS) -log $(ECO_TOP)/logs/3_report_$*.log flow/eco/3_report.tcl > /dev/null 2>&1 \
		|| { tail -n 30 $(ECO_TOP)/logs/3_report_$*.log; exit 1; }
	@grep -h '^eco timing' $(ECO_TOP)/logs/3_report_$*.log > $@
	@cat $@

.PHONY: eco-report
eco-report: $(ECO_REPORTS)
