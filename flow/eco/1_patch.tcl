# Functional ECO on the released top

source [file join [file dirname [info script]] .. top settings.tcl]
source [file join $project_root flow common steps.tcl]
source [file join $project_root flow common report.tcl]
source [file join $project_root flow common eco.tcl]
source [file join $project_root flow eco patch.tcl]
source [file join $project_root flow top repair.tcl]
set_thread_count 4
set report_dir $build_dir/reports
file mkdir $report_dir
set start_db [setting_from_env ECO_START $project_root/build/top/15_finish.odb]
set patch_file [setting_from_env ECO_PATCH $build_dir/patch.tcl]

# Open the released database at both corners
set ::clock_tree_built 1
define_corners SS FF
foreach corner {SS FF} {
  read_timing_views $corner -corner $corner
  read_macro_timing $corner -corner $corner
}
read_db $start_db
read_sdc $sdc_file
read_wire_rc
bar_cells
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Give the incremental route the layers' whole capacity. The released
# routes exceed the capacity less the margin that the first route kept for
# detailed routing, and any overflow makes the router route the neighbours
# of the new nets again.
set_global_routing_layer_adjustment $signal_layers 0.0

# Keep the new routes off M6 over the SRAMs, where the macro grid's dense
# straps leave few tracks and the released routes already take them. The
# detailed router fails to close there once new wires push in.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $ram_masters} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] \
      -layer M6 -adjustment 1.0
  }
}

stage_banner "released timing"
eco_extract $build_dir/1_patch_before.spef {SS FF}
set before [eco_figures]
eco_report before $before

# Take out the fill and keep its places, so that the fill which no new
# cell covers goes back unchanged
set fill [eco_take_fill]
puts "eco fill: [llength $fill] fill cells taken out"

# Change the netlist
stage_banner "patch"
set released [eco_snapshot]
set released_wires [eco_wire_signatures]
global_route -start_incremental
set patch [eco_apply_patch $patch_file]
puts [format "eco patch: %d cells, %d nets, %d registers rewired" {*}[lmap key {cells nets rewired} {dict get $patch $key}]]
set swept [eco_sweep [dict get $patch old_nets]]
puts "eco sweep: [llength $swept] dead cells removed"
set stream [open $report_dir/eco_swept.txt w]
puts $stream [join [lsort $swept] \n]
close $stream

# Place the new cells beside the pins they join, in free sites, with every
# released cell locked
stage_banner "place the new cells"
eco_seed_places [dict get $patch cell_names]
connect_supplies
eco_legalize [lindex $released 0]

# Repair on global routes what the patch misses, with new cells alone, so
# that the detailed router runs once for the patch and its repair. Repair
# resizes and moves nothing that was released.
stage_banner "repair on global routes"
set patch_nets [eco_changed_nets $released $report_dir/eco_nets_patch.txt]
global_route -end_incremental -congestion_iterations 0
estimate_parasitics -global_routing
set estimated [eco_figures]
eco_report estimated $estimated
global_route -start_incremental
eco_hold_released [lindex $released 0] $patch_nets
eco_repair $estimated [list -slew_margin $slew_margin -cap_margin $cap_margin] \
  [list -setup_margin $setup_margin -skip_buffer_removal] $hold_cells $hold_margin
eco_free_released
eco_legalize [lindex $released 0]

# Route the nets whose pins changed
stage_banner "route the patch"
set patch_nets [eco_changed_nets $released $report_dir/eco_nets_patch.txt]
set violations [eco_route_patch $report_dir/eco_drc_patch.rpt $bottom_layer $top_layer]
eco_extract $build_dir/1_patch_routed.spef {SS FF}
set after [eco_figures]
eco_report routed $after

# Repair what the patch missed with new cells alone, so that no released
# cell is resized or moved, and route what that touched. A buffer that a
# round puts far from a released driver can leave a slow edge on the wire
# to it, which the next round mends.
set repair_nets $patch_nets
for {set round 1} {$round <= 6 && [eco_miss_count $after] > 0} {incr round} {
  stage_banner "repair, round $round"
  set routed [eco_snapshot]
  global_route -start_incremental
  eco_hold_released [lindex $released 0] $repair_nets
  eco_repair $after [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    [list -setup_margin $setup_margin -skip_buffer_removal] $hold_cells $hold_margin
  eco_free_released
  eco_legalize [lindex $routed 0]
  set round_nets [eco_changed_nets $routed $report_dir/eco_nets_repair_$round.txt]
  lappend repair_nets {*}$round_nets
  set violations [eco_route_patch $report_dir/eco_drc_repair_$round.rpt $bottom_layer $top_layer]
  eco_extract $build_dir/1_patch_routed.spef {SS FF}
  set after [eco_figures]
  eco_report "round $round" $after
}
set unwired [eco_unwired_nets]

# Put back the fill that no new cell covers
stage_banner "fill"
set restored [eco_restore_fill $fill]
puts "eco fill: $restored fill cells put back, [expr {[llength $fill] - $restored}] left out"
connect_supplies
check_placement -verbose
write_db $build_dir/1_patch.odb

# Report the change against the released database
stage_banner "changes"
set changes [eco_compare $released $released_wires $report_dir/eco_nets.txt]
report_worst_paths
eco_summary $changes $violations $unwired $before $after
