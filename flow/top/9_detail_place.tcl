# Top detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join $project_root flow common report.tcl]
set_thread_count 4
set report_dir $build_dir/reports
file mkdir $report_dir

open_top_stage 8_repair
set_routing_layers -signal $signal_layers -clock $clock_layers

stage_banner "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

stage_banner "placed timing at SS"
report_placed_timing $report_dir/placed_setup.rpt -digits 1

write_db $build_dir/9_detail_place.odb
write_def $build_dir/assens_tx.def
write_verilog $build_dir/assens_tx.placed.v

# Estimate congestion and wire delay by a global route that is not kept
stage_banner "congestion estimate"
global_route -congestion_report_file $report_dir/placed_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns
