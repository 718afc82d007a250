# Tile pins

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)

open_stage $build_dir/1_floorplan.odb $::env(TILE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Spread ports evenly over a stretch of the north or south edge
proc spread_on_edge {names edge from to} {
  global die_height track_pitch
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  if {$step < 2 * $track_pitch} {
    error "$count pins do not fit between $from and $to um on the $edge edge"
  }
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$from + ($index + 0.5) * $step}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Place the clock at the middle of the north edge
stage_banner "north and south pins"
set middle [on_track [expr {$die_width / 2}]]
place_pin -pin_name dsp_clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary

# Place inputs west of the clock and the rest east of it, in data-flow order
set edge_margin 1.08
set clock_gap 0.96
spread_on_edge [port_names {stream_upper[*] stream_lower[*] cfg_cos[*] cfg_sin[*] coef_data[*] coef_load}] \
  north $edge_margin [expr {$middle - $clock_gap}]
spread_on_edge [port_names {cap_data[*] dsp_rst_n scan_en scan_in[*] scan_out[*]}] \
  north [expr {$middle + $clock_gap}] [expr {$die_width - $edge_margin}]
spread_on_edge [port_names {dac_i[*] dac_q[*]}] south $edge_margin [expr {$die_width - $edge_margin}]

# Relay fields by bit range, centred at the height of the stage that uses
# them: raw samples by the Hilbert filters under the stream inputs, mixer
# history at the notch in the middle, notch history at the precompensator.
set fields {
  raw   0   159 0.70
  mix   160 239 0.42
  notch 240 259 0.25
}

# Lay the fields top down in order, each centred where room allows, then
# push them up where they would leave the edge.
set pin_pitch [expr {4 * $track_pitch}]
set field_gap 0.96
set top [expr {$die_height - $edge_margin}]
set bottoms {}
foreach {field low high center} $fields {
  set height [expr {($high - $low + 1) * $pin_pitch}]
  set top [expr {min($top, $center * $die_height + $height / 2)}]
  lappend bottoms [expr {$top - $height}]
  set top [expr {$top - $height - $field_gap}]
}
set floor $edge_margin
for {set index [expr {[llength $bottoms] - 1}]} {$index >= 0} {incr index -1} {
  lassign [lrange $fields [expr {4 * $index}] [expr {4 * $index + 3}]] field low high
  set bottom [expr {max([lindex $bottoms $index], $floor)}]
  lset bottoms $index $bottom
  set floor [expr {$bottom + ($high - $low + 1) * $pin_pitch + $field_gap}]
}
if {$floor - $field_gap > $die_height - $edge_margin} {
  error "relay fields do not fit on the west and east edges"
}

# Give ctx_in and ctx_out the same height bit for bit, so that abutted
# copies meet pin to pin
stage_banner "west and east pins"
foreach {field low high center} $fields bottom $bottoms {
  puts [format "relay %-5s ctx\[%d:%d\] from %.3f to %.3f um" $field $high $low \
    $bottom [expr {$bottom + ($high - $low + 1) * $pin_pitch}]]
  for {set bit $low} {$bit <= $high} {incr bit} {
    set y [on_track [expr {$bottom + ($bit - $low + 0.5) * $pin_pitch}]]
    place_pin -pin_name "ctx_in\[$bit\]" -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "ctx_out\[$bit\]" -layer M4 -location [list $die_width $y] -force_to_die_boundary
  }
}

# Check that every relay bit meets its twin on the other edge
set mismatches 0
for {set bit 0} {$bit < [llength [get_ports {ctx_in[*]}]]} {incr bit} {
  set west [lindex [[$block findBTerm "ctx_in\[$bit\]"] getBPins] 0]
  set east [lindex [[$block findBTerm "ctx_out\[$bit\]"] getBPins] 0]
  set west_box [lindex [$west getBoxes] 0]
  set east_box [lindex [$east getBoxes] 0]
  if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]
      || [[$west_box getTechLayer] getName] ne [[$east_box getTechLayer] getName]} {
    puts "ctx_in\[$bit\] and ctx_out\[$bit\] differ in height or layer"
    incr mismatches
  }
}
if {$mismatches > 0} {
  error "$mismatches relay pins do not meet their twins"
}

write_db $build_dir/2_pins.odb
