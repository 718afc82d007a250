# Top pins

source [file join [file dirname [info script]] settings.tcl]
source [file join $project_root flow common pins.tcl]
set_thread_count 4

open_top_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Keep vertical pins 0.2 um clear of the M5 straps of the grid and of the
# clock pin
lassign [dict get $grid_straps M5] strap_width strap_spacing strap_pitch strap_offset
set strap_span [expr {2 * $strap_width + $strap_spacing}]
set strap_margin 0.2
set clock_keep_out {0 0}
proc free_tracks {from to} {
  global track_pitch track_offset clock_keep_out strap_offset strap_pitch strap_span strap_margin
  lassign $clock_keep_out low high
  set tracks {}
  set first [expr {int(ceil(($from - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($to - $track_offset) / $track_pitch))}]
  for {set k $first} {$k <= $last} {incr k} {
    set x [expr {$track_offset + $k * $track_pitch}]
    set phase [expr {fmod($x - $strap_offset, $strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_pitch}]
    }
    if {$phase > $strap_span + $strap_margin && $phase < $strap_pitch - $strap_margin
        && ($x < $low || $x > $high)} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Spread ports over free tracks of the north or south edge
proc spread_on_edge {names edge from to} {
  global die_height pin_layer_vertical
  set tracks [free_tracks $from $to]
  set count [llength $names]
  if {[llength $tracks] < $count} {
    error "$count pins do not fit on the $edge edge between $from and $to"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Find the tile columns
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    regexp {(\d+)} [$inst getName] -> index
    set box [$inst getBBox]
    lappend columns [list $index [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set columns [lsort -integer -index 0 $columns]

# Place the clock at the middle of the north edge
stage_banner "north and south pins"
set middle {}
foreach x [free_tracks [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}]] {
  if {$middle eq {} || abs($x - $die_width / 2) < abs($middle - $die_width / 2)} {
    set middle $x
  }
}
place_pin -pin_name dsp_clk -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary
puts [format "dsp_clk at %.3f um" $middle]

# Put each tile's streams and scan pins above it and its DAC bits below it
set edge_margin 1.08
set clock_gap 0.96
set clock_keep_out [list [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}]]
foreach column $columns {
  lassign $column j west east
  set from [expr {$west + $edge_margin}]
  set to [expr {$east - $edge_margin}]
  set low [expr {16 * $j}]
  set high [expr {16 * $j + 15}]
  set north {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend north "stream_upper\[$bit\]" "stream_lower\[$bit\]"
  }
  lappend north "scan_in\[[expr {2 * $j}]\]" "scan_in\[[expr {2 * $j + 1}]\]" \
    "scan_out\[[expr {2 * $j}]\]" "scan_out\[[expr {2 * $j + 1}]\]"
  spread_on_edge $north north $from $to
  set south {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend south "dac_i\[$bit\]" "dac_q\[$bit\]"
  }
  spread_on_edge $south south [expr {$west + $edge_margin}] [expr {$east - $edge_margin}]
  puts [format "tile %d: north pins %.2f to %.2f um, south pins %.2f to %.2f um" $j $from $to \
    [expr {$west + $edge_margin}] [expr {$east - $edge_margin}]]
}

# Put APB, error stream, resets and the top's scan ports on the west edge
# beside the strip, APB to the north
stage_banner "west pins"
set tile_top [expr {$south_channel + double([[[ord::get_db] findMaster $tile_master] getHeight]) / $dbu}]
set west [port_names {
  apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
  apb_prdata[*] apb_pready apb_pslverr dsp_rst_n scan_en scan_in[16] scan_in[17]
  scan_out[16] scan_out[17] err_valid err_ready err_data[*]
}]
set top_y [expr {$die_height - $edge_margin}]
set bottom_y [expr {$tile_top + $edge_margin}]
set step [expr {($top_y - $bottom_y) / [llength $west]}]
set index 0
foreach name $west {
  set y [on_track [expr {$top_y - ($index + 0.5) * $step}]]
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  incr index
}
puts [format "west: %d pins from %.2f to %.2f um" [llength $west] $bottom_y $top_y]

# Fail on a port without a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 19]"
}

write_db $build_dir/2_pins.odb
