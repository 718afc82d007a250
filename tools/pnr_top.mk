# Place and route rules of the top

PNR_TOOL ?= laypnr
PNR_FLAGS ?= -exit -no_splash
STREAM_TOOL ?= $(PYTHON_EXE)

# Bound the skew of the top's tree, which the tree builder would otherwise
# spend on data paths
TOP_CTS_ARGS ?= -max_skew 20

TILE_BUILD ?= build/tile
TOP_BUILD ?= build/top
TOP_NETLIST ?= build/assens_tx/synth.v
TOP_SDC ?= constraints/assens_tx.func.sdc
TOP_FINAL = $(TOP_BUILD)/final
TOP_SCRIPTS = flow/top/settings.tcl flow/top/clock.tcl flow/top/repair.tcl flow/top/scan.tcl $(wildcard flow/common/*.tcl)
TOP_STAGES = 1_floorplan 2_pins 3_taps 4_grid 5_scan 6_global_place 7_stitch 8_repair 9_detail_place \
	10_clock_tree 11_repair_timing 12_global_route 13_detail_route 14_eco 15_finish

# Every stage reads the tile's final abstract and the clock tree and later
# stages its views
TILE_FINAL_VIEWS = $(TILE_BUILD)/final/assens_tile.lef $(TILE_BUILD)/final/assens_tile_SS.lib \
	$(TILE_BUILD)/final/assens_tile_FF.lib

export TOP_BUILD TOP_NETLIST TOP_SDC TOP_CTS_ARGS

$(TOP_STAGES:%=$(TOP_BUILD)/%.odb): $(TOP_BUILD)/%.odb: $(call content,flow/top/%.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TILE_FINAL_VIEWS))
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top layout stage $*, log in $(TOP_BUILD)/logs/$*.log"
	@/usr/bin/time -f "top stage $* wall %e s, peak %M kB" -o $(TOP_BUILD)/logs/$*.time \
		$(PNR_TOOL) $(PNR_FLAGS) -log $(TOP_BUILD)/logs/$*.log flow/top/$*.tcl > /dev/null 2>&1 \
		|| { tail -n 30 $(TOP_BUILD)/logs/$*.log; exit 1; }
	@cat $(TOP_BUILD)/logs/$*.time
	@grep -h -E '^(floorplan|scan|clock|SRAM clock lead|hold|own|slvt|router|abutted|grid:|worst|tns|Design area|cells total|eco)' \
		$(TOP_BUILD)/logs/$*.log || true

$(TOP_BUILD)/1_floorplan.odb: $(call content,$(TOP_NETLIST))
$(TOP_BUILD)/2_pins.odb: $(call content,$(TOP_BUILD)/1_floorplan.odb)
$(TOP_BUILD)/3_taps.odb: $(call content,$(TOP_BUILD)/2_pins.odb)
$(TOP_BUILD)/4_grid.odb: $(call content,$(TOP_BUILD)/3_taps.odb)
$(TOP_BUILD)/5_scan.odb: $(call content,$(TOP_BUILD)/4_grid.odb)
$(TOP_BUILD)/6_global_place.odb: $(call content,$(TOP_BUILD)/5_scan.odb)
$(TOP_BUILD)/7_stitch.odb: $(call content,$(TOP_BUILD)/6_global_place.odb)
$(TOP_BUILD)/8_repair.odb: $(call content,$(TOP_BUILD)/7_stitch.odb)
$(TOP_BUILD)/9_detail_place.odb: $(call content,$(TOP_BUILD)/8_repair.odb)
$(TOP_BUILD)/10_clock_tree.odb: $(call content,$(TOP_BUILD)/9_detail_place.odb)
$(TOP_BUILD)/11_repair_timing.odb: $(call content,$(TOP_BUILD)/10_clock_tree.odb)
$(TOP_BUILD)/12_global_route.odb: $(call content,$(TOP_BUILD)/11_repair_timing.odb)
$(TOP_BUILD)/13_detail_route.odb: $(call content,$(TOP_BUILD)/12_global_route.odb)
$(TOP_BUILD)/14_eco.odb: $(call content,$(TOP_BUILD)/13_detail_route.odb)
$(TOP_BUILD)/15_finish.odb: $(call content,$(TOP_BUILD)/14_eco.odb)

# The placed stage also writes a DEF and a netlist, the finish the final
# DEF, netlist and SPEF
$(TOP_BUILD)/assens_tx.def $(TOP_BUILD)/assens_tx.placed.v: $(call content,$(TOP_BUILD)/9_detail_place.odb) ;
$(TOP_FINAL)/assens_tx.def $(TOP_FINAL)/assens_tx.v $(TOP_FINAL)/assens_tx.spef: $(call content,$(TOP_BUILD)/15_finish.odb) ;

# Stream the final DEF with the cells' and the tiles' layouts. The kit ships
# no layout of its fakeram macros, which stay empty cells.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
$(TOP_FINAL)/assens_tx.gds: $(call content,$(TOP_FINAL)/assens_tx.def $(TILE_BUILD)/final/assens_tile.gds \
		$(TILE_BUILD)/final/assens_tile.lef flow/common/stream.py)
	@echo "top stream-out, log in $(TOP_BUILD)/logs/stream.log"
	@$(STREAM_TOOL) flow/common/stream.py $(TOP_FINAL)/assens_tx.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top assens_tx \
		--allow-empty 'fakeram_.*' \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(TILE_BUILD)/final/assens_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
		--cells $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_BUILD)/final/assens_tile.gds \
		> $(TOP_BUILD)/logs/stream.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/stream.log; exit 1; }
	@grep -h -E '^(cells|blocks|wrote)' $(TOP_BUILD)/logs/stream.log

# Capacity and usage of every gcell that global routing left in its
# database, for the congestion map
$(TOP_BUILD)/reports/congestion_map.csv: $(call content,$(TOP_BUILD)/12_global_route.odb flow/top/report_congestion.tcl $(TOP_SCRIPTS))
	@echo "top congestion map, log in $(TOP_BUILD)/logs/report_congestion.log"
	@$(PNR_TOOL) $(PNR_FLAGS) -log $(TOP_BUILD)/logs/report_congestion.log flow/top/report_congestion.tcl > /dev/null 2>&1 \
		|| { tail -n 30 $(TOP_BUILD)/logs/report_congestion.log; exit 1; }
	@grep -h -E '^congestion' $(TOP_BUILD)/logs/report_congestion.log

# Each corner's view of the block is written in a session of its own, and
# the abstract with the slow corner's
TOP_VIEW_CORNERS = SS TT FF
$(TOP_VIEW_CORNERS:%=$(TOP_FINAL)/assens_tx_%.lib): $(TOP_FINAL)/assens_tx_%.lib: \
		$(call content,$(TOP_BUILD)/15_finish.odb $(TOP_FINAL)/assens_tx.spef flow/top/16_views.tcl tools/pnr_views.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
		$(TILE_BUILD)/final/assens_tile.lef $(TILE_BUILD)/final/assens_tile_%.lib)
	@mkdir -p $(TOP_BUILD)/logs
	@echo "block timing view at $*, log in $(TOP_BUILD)/logs/16_views_$*.log"
	@VIEW_CORNER=$* VIEW_SCRIPT=flow/top/16_views.tcl $(PNR_TOOL) $(PNR_FLAGS) -log $(TOP_BUILD)/logs/16_views_$*.log tools/pnr_views.tcl > /dev/null 2>&1 \
		|| { tail -n 30 $(TOP_BUILD)/logs/16_views_$*.log; exit 1; }
	@grep -h -E '^(worst slack|abstract)' $(TOP_BUILD)/logs/16_views_$*.log
$(TOP_FINAL)/assens_tx.lef: $(call content,$(TOP_FINAL)/assens_tx_SS.lib) ;

# Final clock and slack, each corner in a session of its own
$(foreach corner,SS FF,$(TOP_BUILD)/reports/final_setup_$(corner).rpt): $(TOP_BUILD)/reports/final_setup_%.rpt: \
		$(call content,$(TOP_FINAL)/assens_tx.spef $(TOP_BUILD)/15_finish.odb flow/top/report_clock.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
		$(TILE_FINAL_VIEWS))
	@echo "top clock and timing at $*, log in $(TOP_BUILD)/logs/report_clock_$*.log"
	@REPORT_CORNER=$* $(PNR_TOOL) $(PNR_FLAGS) -log $(TOP_BUILD)/logs/report_clock_$*.log flow/top/report_clock.tcl \
		> /dev/null 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/report_clock_$*.log; exit 1; }
	@grep -h -E '^(clock (tile|own|all)|SRAM clock lead|worst slack|tns|top at)' $(TOP_BUILD)/logs/report_clock_$*.log

.PHONY: top-floorplan top-place top-clock top-route top-eco top-final top-views top-report top-cells top-clean-layout
top-floorplan: $(TOP_BUILD)/4_grid.odb
top-place: $(TOP_BUILD)/9_detail_place.odb
top-clock: $(TOP_BUILD)/11_repair_timing.odb
top-route: $(TOP_BUILD)/13_detail_route.odb
top-eco: $(TOP_BUILD)/14_eco.odb
top-final: $(TOP_FINAL)/assens_tx.def $(TOP_FINAL)/assens_tx.v $(TOP_FINAL)/assens_tx.spef $(TOP_FINAL)/assens_tx.gds
top-views: $(TOP_FINAL)/assens_tx.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_FINAL)/assens_tx_$(corner).lib)
top-report: $(foreach corner,SS FF,$(TOP_BUILD)/reports/final_setup_$(corner).rpt) top-cells

top-cells: $(TOP_BUILD)/15_finish.odb flow/top/report_cells.tcl
	@$(PNR_TOOL) $(PNR_FLAGS) -log $(TOP_BUILD)/logs/report_cells.log flow/top/report_cells.tcl > /dev/null 2>&1 \
		|| { tail -n 12 $(TOP_BUILD)/logs/report_cells.log; exit 1; }
	@grep -h -E '^(own|hold|slvt|top cells)' $(TOP_BUILD)/logs/report_cells.log

top-clean-layout:
	rm -rf $(TOP_BUILD)
