# Detailed route

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
open_stage $build_dir/12_global_route.odb $::env(TILE_SDC) {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M4-M5

# Route on the global guides
stage_banner "detailed route"
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
check_antennas
set violations [rule_violations $report_dir/route_drc.rpt]
puts "router violations $violations"
if {$violations > 0} {
  error "detailed route left $violations violations"
}

# Write the database before extraction, which drops the router's patches
write_db $build_dir/13_detail_route.odb

# Time on extracted wires
stage_banner "timing on extracted wires"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/13_detail_route.spef
read_spef $build_dir/13_detail_route.spef
report_stage_timing
report_cell_mix
