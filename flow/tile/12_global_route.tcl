# Global route

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
open_stage $build_dir/11_repair_timing.odb $::env(TILE_SDC) {SS FF}
set_propagated_clock [all_clocks]

# Route on M2 to M5, clocks on M4 and M5
stage_banner "global route"
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -verbose -congestion_report_file $report_dir/congestion.rpt

# Time on the routes
stage_banner "timing on global routes"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair what the routes changed, then route the touched nets again
stage_banner "repair on global routes"
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use {HB*xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 6
bar_cells
connect_supplies
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $report_dir/congestion.rpt

stage_banner "repaired on global routes"
estimate_parasitics -global_routing
report_stage_timing
report_cell_mix

write_db $build_dir/12_global_route.odb
