# Tile ECO on the routed database

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common steps.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
open_stage $build_dir/13_detail_route.odb $::env(TILE_SDC) {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M4-M5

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
  # Repair and legalize with unchanged cells locked
  set snapshot [eco_snapshot]
  global_route -start_incremental
  eco_repair $before {} {-setup_margin 10} {HB*xp67_ASAP7_75t_R} 6
  stage_banner "legalize new and resized cells"
  eco_legalize [lindex $snapshot 0]

  # Reroute the nets whose pins changed
  stage_banner "reroute"
  set changes [eco_changes $snapshot $report_dir/eco_nets.txt]
  set violations [eco_route $report_dir/eco_drc.rpt M2 M5]
  check_antennas
  set unwired [eco_unwired_nets]

  # Write the database before extraction, which drops the router's patches
  write_db $build_dir/14_eco.odb

  stage_banner "timing after the ECO"
  eco_extract $build_dir/14_eco.spef {SS FF}
  set after [eco_figures]
  report_worst_paths
  report_cell_mix

  eco_summary $changes $violations $unwired $before $after
}
