# Top detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join $project_root flow common report.tcl]
source [file join [file dirname [info script]] repair.tcl]
set_thread_count 4
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
open_top_stage 12_global_route {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

stage_banner "detailed route"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [rule_violations $report_dir/route_drc.rpt]
puts "router violations $violations"
if {$violations > 0} {
  error "detailed route left $violations violations"
}

# Join abutted tile pins. The ctx pins of neighbouring tiles touch at the
# shared edge, so the router draws nothing and extraction finds no wire.
# Each such net gets a wire on the pin layer from one pin centre to the
# other, at the layer's width, which keeps it inside the pin metal.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set half_width [expr {[$pin_layer getWidth] / 2}]
set joined 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    continue
  }
  set boxes {}
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      break
    }
    set shapes {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq $pin_layer_horizontal} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $shapes] != 1} {
      break
    }
    lappend boxes [lindex $shapes 0]
  }
  if {[llength $boxes] != 2} {
    continue
  }
  lassign [lsort -integer -index 0 $boxes] west east
  lassign $west west_x0 west_y0 west_x1 west_y1
  lassign $east east_x0 east_y0 east_x1 east_y1
  if {$west_x1 != $east_x0 || $west_y0 != $east_y0 || $west_y1 != $east_y1} {
    continue
  }
  set y [expr {($west_y0 + $west_y1) / 2}]
  set start [expr {($west_x0 + $west_x1) / 2}]
  set end [expr {($east_x0 + $east_x1) / 2}]
  if {$start - $half_width < $west_x0 || $end + $half_width > $east_x1} {
    error "pins of [$net getName] are too short for a wire of the layer's width"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $pin_layer ROUTED
  $encoder addPoint $start $y
  $encoder addPoint $end $y
  $encoder end
  incr joined
}
puts "abutted pins joined $joined"

# Stop on any signal net with two terminals or more and still no wire
set unwired [lmap net [$block getNets] {
  expr {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? [$net getName] : [continue]}
}]
if {[llength $unwired]} {
  error "[llength $unwired] signal nets have no wire, first [lindex $unwired 0]"
}

# Write the database before extraction, which drops the router's patches
write_db $build_dir/13_detail_route.odb

stage_banner "timing on extracted wires"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/13_detail_route.spef
read_spef -corner SS $build_dir/13_detail_route.spef
read_spef -corner FF $build_dir/13_detail_route.spef
report_stage_timing $report_dir/routed
report_hold_share $build_dir/hold_cells.txt
