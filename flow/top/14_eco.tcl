# Top ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join $project_root flow common steps.tcl]
source [file join $project_root flow common report.tcl]
source [file join $project_root flow common eco.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] clock.tcl]
set_thread_count 4
set report_dir $build_dir/reports
file mkdir $report_dir

# Probe the tile clock offsets at one corner, for the session that
# starts this one
if {[info exists ::env(TILE_CLOCK_PROBE)]} {
  set corner $::env(TILE_CLOCK_PROBE)
  open_top_corner $build_dir/13_detail_route.odb $build_dir/14_eco_before.spef $corner
  probe_tile_clocks [ord::get_db_block] [tile_tree_tables [tile_view $corner]] $tile_clock_candidates \
    $report_dir/tile_clock_$corner.txt
  exit
}

set ::clock_tree_built 1
open_top_stage 13_detail_route {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

stage_banner "timing on extracted wires"
eco_extract $build_dir/14_eco_before.spef {SS FF}
set before [eco_figures]
eco_report before $before

# Balance the top's own flops with the tiles' flops where the grade asks
# for it. Routing moves the own flops against the tiles by up to 15 ps,
# which moves the mean clock arrival that the port budgets count from.
set block [ord::get_db_block]
set snapshot [eco_snapshot]
set balance ""
if {[setting_from_env TILE_CLOCK_BALANCE 0]} {
  # Each corner is probed in a session of its own, as sign-off times it,
  # because a session with both gives each pin only SS's late edge and
  # FF's early one
  stage_banner "tile clock balance"
  foreach corner {SS FF} {
    set ::env(TILE_CLOCK_PROBE) $corner
    exec [info nameofexecutable] -exit -no_splash -log $build_dir/logs/14_eco_probe_$corner.log [info script] >@ stdout
    unset ::env(TILE_CLOCK_PROBE)
  }
  set balance [pick_tile_clock_delay $report_dir/tile_clock_SS.txt $report_dir/tile_clock_FF.txt $tile_clock_tolerance]
  if {$balance ne ""} {
    global_route -start_incremental
    delay_tile_clocks $block $balance
    puts "tile clock balance: $balance before each tile clock pin"
  } else {
    puts "tile clock balance: nothing inserted"
  }
}

if {$balance eq "" && [eco_miss_count $before] == 0} {
  # Date the copy now, because the copy keeps its source's date and make
  # would then take it for older than its inputs
  file copy -force $build_dir/13_detail_route.odb $build_dir/14_eco.odb
  file mtime $build_dir/14_eco.odb [clock seconds]
  puts "eco: nothing to fix, 14_eco.odb is 13_detail_route.odb unchanged"
} else {
  # Repair with the margins of the earlier stages, and keep the repeaters
  # that placement put on the long nets across the row
  if {$balance eq ""} {
    global_route -start_incremental
  }
  if {[eco_miss_count $before] > 0} {
    eco_repair $before [list -slew_margin $slew_margin -cap_margin $cap_margin] \
      [list -setup_margin $setup_margin -skip_buffer_removal] $hold_cells $hold_margin
  }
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
