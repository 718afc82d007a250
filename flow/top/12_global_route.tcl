# Top global route

source [file join [file dirname [info script]] settings.tcl]
source [file join $project_root flow common report.tcl]
source [file join [file dirname [info script]] repair.tcl]
set_thread_count 4
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
open_top_stage 11_repair_timing {SS FF}
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and clocks on M4 to M7. Without
# -allow_congestion the router stops on any overflow that it leaves.
stage_banner "global route"
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -congestion_report_file $report_dir/congestion.rpt

stage_banner "timing on global routes"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_path_reports 20 $report_dir/groute_before_setup.rpt $report_dir/groute_before_hold.rpt

# Repair what the routes changed and route the touched nets again. Slew
# and load were repaired with a margin after the tree, and a repair_design
# here would buffer thousands of nets into and over the tiles that no
# limit asks for.
stage_banner "repair on global routes"
set before [instance_names]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
bar_cells
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
set stream [open $build_dir/hold_cells.txt a]
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
    puts $stream [$inst getName]
  }
}
close $stream

stage_banner "repaired on global routes"
estimate_parasitics -global_routing
report_stage_timing $report_dir/groute
report_cell_mix
report_hold_share $build_dir/hold_cells.txt

write_db $build_dir/12_global_route.odb
