# Top ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join $project_root flow common steps.tcl]
source [file join $project_root flow common report.tcl]
source [file join $project_root flow common eco.tcl]
source [file join [file dirname [info script]] repair.tcl]
set_thread_count 4
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
open_top_stage 13_detail_route {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

stage_banner "timing on extracted wires"
eco_extract $build_dir/14_eco_before.spef {SS FF}
set before [eco_figures]
eco_report before $before

if {[eco_miss_count $before] == 0} {
  # Date the copy now, because the copy keeps its source's date and make
  # would then take it for older than its inputs
  file copy -force $build_dir/13_detail_route.odb $build_dir/14_eco.odb
  file mtime $build_dir/14_eco.odb [clock seconds]
  puts "eco: nothing to fix, 14_eco.odb is 13_detail_route.odb unchanged"
} else {
  # Repair with the margins of the earlier stages, and keep the repeaters
  # that placement put on the long nets across the row
  set snapshot [eco_snapshot]
  global_route -start_incremental
  eco_repair $before [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    [list -setup_margin $setup_margin -skip_buffer_removal] $hold_cells $hold_margin
  stage_banner "legalize new and resized cells"
  eco_legalize [lindex $snapshot 0]

  # List the new hold cells beside those of the earlier stages
  set stream [open $build_dir/hold_cells.txt a]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists [lindex $snapshot 0] [$inst getName]] && [string match hold* [$inst getName]]} {
      puts $stream [$inst getName]
    }
  }
  close $stream

  # Reroute the nets whose pins changed
  stage_banner "reroute"
  set changes [eco_changes $snapshot $report_dir/eco_nets.txt]
  lassign [split $signal_layers -] bottom_layer top_layer
  set violations [eco_route $report_dir/eco_drc.rpt $bottom_layer $top_layer]
  set unwired [eco_unwired_nets]

  # Write the database before extraction, which drops the router's patches
  write_db $build_dir/14_eco.odb

  stage_banner "timing after the ECO"
  eco_extract $build_dir/14_eco.spef {SS FF}
  set after [eco_figures]
  report_worst_paths
  report_hold_share $build_dir/hold_cells.txt

  eco_summary $changes $violations $unwired $before $after
}
