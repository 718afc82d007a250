# Place and route rules

PNR_TOOL ?= laypnr
PNR_FLAGS ?= -exit -no_splash
STREAM_TOOL ?= $(PYTHON_EXE)

# Bound the skew of the tile's tree, which the tree builder would otherwise
# spend on data paths
CTS_ARGS ?= -max_skew 20

TILE_BUILD ?= build/tile
TILE_NETLIST ?= build/assens_tile/synth.v
TILE_SDC ?= constraints/assens_tile.func.sdc
TILE_STAGES = 1_floorplan 2_pins 3_taps 4_grid 5_scan 6_global_place 7_stitch 8_repair 9_detail_place \
	10_clock_tree 11_repair_timing 12_global_route 13_detail_route 14_eco 15_finish
TILE_COMMON = $(wildcard flow/common/*.tcl)

export TILE_BUILD TILE_NETLIST TILE_SDC CTS_ARGS

$(TILE_STAGES:%=$(TILE_BUILD)/%.odb): $(TILE_BUILD)/%.odb: $(call content,flow/tile/%.tcl $(TILE_COMMON) $(TILE_SDC))
	@mkdir -p $(TILE_BUILD)/logs
	@echo "layout stage $*, log in $(TILE_BUILD)/logs/$*.log"
	@$(PNR_TOOL) $(PNR_FLAGS) -log $(TILE_BUILD)/logs/$*.log flow/tile/$*.tcl > /dev/null 2>&1 \
		|| { tail -n 30 $(TILE_BUILD)/logs/$*.log; exit 1; }
	@grep -h -E '^(floorplan|relay|scan|wns|tns|Design area|clock|cells|overflow|violations|router|eco)' $(TILE_BUILD)/logs/$*.log || true

$(TILE_BUILD)/1_floorplan.odb: $(call content,$(TILE_NETLIST))
$(TILE_BUILD)/2_pins.odb: $(call content,$(TILE_BUILD)/1_floorplan.odb)
$(TILE_BUILD)/3_taps.odb: $(call content,$(TILE_BUILD)/2_pins.odb)
$(TILE_BUILD)/4_grid.odb: $(call content,$(TILE_BUILD)/3_taps.odb)
$(TILE_BUILD)/5_scan.odb: $(call content,$(TILE_BUILD)/4_grid.odb)
$(TILE_BUILD)/6_global_place.odb: $(call content,$(TILE_BUILD)/5_scan.odb)
$(TILE_BUILD)/7_stitch.odb: $(call content,$(TILE_BUILD)/6_global_place.odb)
$(TILE_BUILD)/8_repair.odb: $(call content,$(TILE_BUILD)/7_stitch.odb)
$(TILE_BUILD)/9_detail_place.odb: $(call content,$(TILE_BUILD)/8_repair.odb)
$(TILE_BUILD)/10_clock_tree.odb: $(call content,$(TILE_BUILD)/9_detail_place.odb)
$(TILE_BUILD)/11_repair_timing.odb: $(call content,$(TILE_BUILD)/10_clock_tree.odb)
$(TILE_BUILD)/12_global_route.odb: $(call content,$(TILE_BUILD)/11_repair_timing.odb)
$(TILE_BUILD)/13_detail_route.odb: $(call content,$(TILE_BUILD)/12_global_route.odb)
$(TILE_BUILD)/14_eco.odb: $(call content,$(TILE_BUILD)/13_detail_route.odb)
$(TILE_BUILD)/15_finish.odb: $(call content,$(TILE_BUILD)/14_eco.odb)

# The finish writes the final DEF, netlist and SPEF
TILE_FINAL = $(TILE_BUILD)/final
$(TILE_FINAL)/assens_tile.def $(TILE_FINAL)/assens_tile.v $(TILE_FINAL)/assens_tile.spef: $(call content,$(TILE_BUILD)/15_finish.odb) ;

# Stream the final DEF with the platform's layer map and cell layouts
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
$(TILE_FINAL)/assens_tile.gds: $(call content,$(TILE_FINAL)/assens_tile.def flow/common/stream.py)
	@echo "stream-out, log in $(TILE_BUILD)/logs/stream.log"
	@$(STREAM_TOOL) flow/common/stream.py $(TILE_FINAL)/assens_tile.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top assens_tile \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--cells $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		> $(TILE_BUILD)/logs/stream.log 2>&1 || { tail -n 30 $(TILE_BUILD)/logs/stream.log; exit 1; }
	@grep -h -E '^(cells|wrote)' $(TILE_BUILD)/logs/stream.log

# Each corner's view is written in a session of its own
TILE_VIEW_CORNERS = SS TT FF
$(TILE_VIEW_CORNERS:%=$(TILE_FINAL)/assens_tile_%.lib): $(TILE_FINAL)/assens_tile_%.lib: \
		$(call content,$(TILE_BUILD)/15_finish.odb $(TILE_FINAL)/assens_tile.spef flow/tile/16_views.tcl $(TILE_COMMON) $(TILE_SDC))
	@echo "timing view at $*, log in $(TILE_BUILD)/logs/16_views_$*.log"
	@VIEW_CORNER=$* $(PNR_TOOL) $(PNR_FLAGS) -log $(TILE_BUILD)/logs/16_views_$*.log flow/tile/16_views.tcl > /dev/null 2>&1 \
		|| { tail -n 30 $(TILE_BUILD)/logs/16_views_$*.log; exit 1; }
$(TILE_FINAL)/assens_tile.lef: $(call content,$(TILE_FINAL)/assens_tile_SS.lib) ;

# The placed stage also writes a DEF, a netlist and an abstract
$(TILE_BUILD)/assens_tile.def $(TILE_BUILD)/assens_tile.lef: $(call content,$(TILE_BUILD)/9_detail_place.odb) ;

$(TILE_BUILD)/reports/placed_hold_ff.rpt: $(call content,$(TILE_BUILD)/9_detail_place.odb flow/tile/report_hold.tcl $(TILE_COMMON) $(TILE_SDC))
	@echo "hold at FF on the placed tile"
	@$(PNR_TOOL) $(PNR_FLAGS) -log $(TILE_BUILD)/logs/report_hold.log flow/tile/report_hold.tcl > /dev/null 2>&1 \
		|| { tail -n 30 $(TILE_BUILD)/logs/report_hold.log; exit 1; }

# Final clock and slack, each corner in a session of its own
$(foreach corner,SS FF,$(TILE_BUILD)/reports/final_setup_$(corner).rpt): $(TILE_BUILD)/reports/final_setup_%.rpt: \
		$(call content,$(TILE_BUILD)/15_finish.odb $(TILE_FINAL)/assens_tile.spef flow/tile/report_clock.tcl $(TILE_COMMON) $(TILE_SDC))
	@echo "clock and timing at $*, log in $(TILE_BUILD)/logs/report_clock_$*.log"
	@REPORT_CORNER=$* $(PNR_TOOL) $(PNR_FLAGS) -log $(TILE_BUILD)/logs/report_clock_$*.log flow/tile/report_clock.tcl > /dev/null 2>&1 \
		|| { tail -n 30 $(TILE_BUILD)/logs/report_clock_$*.log; exit 1; }
	@grep -h -E '^(clock (all|relay)|worst slack|tns|tile at)' $(TILE_BUILD)/logs/report_clock_$*.log

# Port slacks of the layout for the view check, timed from the clock port
$(TILE_VIEW_CORNERS:%=$(TILE_BUILD)/reports/views_%_layout.tsv): $(TILE_BUILD)/reports/views_%_layout.tsv: \
		$(call content,$(TILE_BUILD)/15_finish.odb $(TILE_FINAL)/assens_tile.spef flow/tile/report_views.tcl $(TILE_COMMON) $(TILE_SDC))
	@echo "port slacks of the layout at $*, log in $(TILE_BUILD)/logs/report_views_$*_layout.log"
	@VIEW_CORNER=$* VIEW_SIDE=layout $(PNR_TOOL) $(PNR_FLAGS) -log $(TILE_BUILD)/logs/report_views_$*_layout.log flow/tile/report_views.tcl \
		> /dev/null 2>&1 || { tail -n 30 $(TILE_BUILD)/logs/report_views_$*_layout.log; exit 1; }

.PHONY: tile-floorplan tile-place tile-hold tile-clock tile-route tile-final tile-views \
	tile-report tile-cells tile-views-check tile-eco tile-clean-layout
tile-floorplan: $(TILE_BUILD)/4_grid.odb
tile-place: $(TILE_BUILD)/9_detail_place.odb
tile-hold: $(TILE_BUILD)/reports/placed_hold_ff.rpt
tile-clock: $(TILE_BUILD)/11_repair_timing.odb
tile-route: $(TILE_BUILD)/13_detail_route.odb
tile-eco: $(TILE_BUILD)/14_eco.odb
tile-final: $(TILE_FINAL)/assens_tile.def $(TILE_FINAL)/assens_tile.gds $(TILE_FINAL)/assens_tile.spef
tile-views: $(TILE_FINAL)/assens_tile.lef $(foreach corner,SS TT FF,$(TILE_FINAL)/assens_tile_$(corner).lib)
tile-report: $(foreach corner,SS FF,$(TILE_BUILD)/reports/final_setup_$(corner).rpt) tile-cells

tile-cells: $(TILE_BUILD)/15_finish.odb flow/tile/report_cells.tcl
	@$(PNR_TOOL) $(PNR_FLAGS) -log $(TILE_BUILD)/logs/report_cells.log flow/tile/report_cells.tcl > /dev/null 2>&1 \
		|| { tail -n 12 $(TILE_BUILD)/logs/report_cells.log; exit 1; }
	@grep -h -E '^(cells|hold|slvt|tile cells)' $(TILE_BUILD)/logs/report_cells.log

# Compare each view with the layout's port slacks
tile-views-check: $(foreach corner,SS TT FF,$(TILE_BUILD)/reports/views_$(corner)_layout.tsv $(TILE_FINAL)/assens_tile_$(corner).lib)
	@for corner in SS TT FF; do \
		VIEW_CORNER=$$corner VIEW_SIDE=view $(PNR_TOOL) $(PNR_FLAGS) -log $(TILE_BUILD)/logs/report_views_$${corner}_view.log \
			flow/tile/report_views.tcl > /dev/null 2>&1; status=$$?; \
		grep -h -E '^view' $(TILE_BUILD)/logs/report_views_$${corner}_view.log | tail -n 24; \
		[ $$status -eq 0 ] || exit 1; \
	done

tile-clean-layout:
	rm -rf $(TILE_BUILD)
