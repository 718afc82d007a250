# Clock tree

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)

open_stage $build_dir/9_detail_place.odb $::env(TILE_SDC)
set_routing_layers -signal M2-M5 -clock M4-M5

# Give the relay registers a branch of their own. A ctx_in register and the
# ctx_out register of the west neighbour then sit at the same depth of
# equal trees, so the hop sees only the top's skew between tile pins.
stage_banner "relay branch"
set relay_pins [relay_clock_pins]
puts "relay registers [llength $relay_pins]"
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $relay_pins \
  -buffer_name relay_clock -net_name relay_clock

# Build the tree with the options that the make include passes
stage_banner "clock tree"
clock_tree_synthesis {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
estimate_parasitics -placement
set tree_mean [report_arrival_spread tree [register_clock_arrivals dsp_clk]]

# Delay the root to bring the insertion into 250 to 350 ps. The top
# balances its own tree to this figure, so the tile aims at the middle.
# Routed clock wires come out about 10 ps faster than these estimates, and
# each stage adds about 24 ps, so stages are added while the estimate lies
# more than half a stage under 310 ps.
stage_banner "root delay"
set insertion_target 310.0
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set root_location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / $dbu - 2.0}]]
set mean $tree_mean
set stages 0
while {$mean < $insertion_target - 12.0 && $stages < 12} {
  insert_buffer -net dsp_clk -buffer_cell BUFx4_ASAP7_75t_L -location $root_location \
    -buffer_name clock_delay -net_name clock_delay
  incr stages
  estimate_parasitics -placement
  set mean [report_arrival_spread "delay $stages" [register_clock_arrivals dsp_clk]]
}

# Legalize the new cells
stage_banner "legalize"
detailed_placement
check_placement -verbose
connect_supplies

# Report the tree at SS
stage_banner "tree at SS"
estimate_parasitics -placement
report_clock_latency
report_clock_skew
set arrivals [register_clock_arrivals dsp_clk]
report_arrival_spread all $arrivals
report_relay_spread $arrivals $relay_pins
report_cell_mix

write_db $build_dir/10_clock_tree.odb
