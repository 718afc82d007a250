# Top detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] repair.tcl]
set_thread_count 4
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
open_top_stage_corners 12_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

stage_banner "detailed route"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations 0
set stream [open $report_dir/route_drc.rpt]
while {[gets $stream line] >= 0} {
  if {[string match violation* $line]} {
    incr violations
  }
}
close $stream
puts "router violations $violations"

# Write the database before extraction, which drops the router's patches
write_db $build_dir/13_detail_route.odb

stage_banner "timing on extracted wires"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/13_detail_route.spef
read_spef -corner SS $build_dir/13_detail_route.spef
read_spef -corner FF $build_dir/13_detail_route.spef
report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/routed_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/routed_hold.rpt
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_hold_share $build_dir/hold_cells.txt
