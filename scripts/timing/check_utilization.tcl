# Utilization, aspect and channels

source [file join [file dirname [file normalize [info script]]] common.tcl]

set build_dir [setting TIMING_BUILD]
set tile_target [setting TILE_UTILIZATION 58.0]
set start_tolerance [setting START_TOLERANCE 1.0]
set top_target [setting TOP_UTILIZATION 52.0]
set tile_aspect [setting TILE_ASPECT 2.0]
set block_aspect [setting BLOCK_ASPECT 3.0]
set aspect_tolerance [setting ASPECT_TOLERANCE 0.1]
set channel_limit [setting CHANNEL_LIMIT 10.0]
set failures {}

proc judge {condition failure} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $failure
  }
}

# Show the spare cells apart from the routed figure
proc spare_text {level figures region} {
  if {[dict get $figures spare_cells] == 0} {
    return
  }
  puts [format "%s spare cells %d, %.1f um2, %.2f%% more, not in the routed figure" $level \
    [dict get $figures spare_cells] [dict get $figures spare_area] [expr {100.0 * [dict get $figures spare_area] / $region}]]
}

# Judge the tile: starting utilization and aspect
set tile [read_figures $build_dir/layout/tile.tsv {cell_area start_area core_area die_width die_height spare_cells spare_area}]
dict with tile {
  set start [expr {100.0 * $start_area / $core_area}]
  set final [expr {100.0 * $cell_area / $core_area}]
  set aspect [expr {$die_height / $die_width}]
}
puts [format "tile utilization %.1f%% at synthesis (%.1f um2 over a core of %.1f um2), %.1f%% routed" \
  $start [dict get $tile start_area] [dict get $tile core_area] $final]
spare_text tile $tile [dict get $tile core_area]
puts [format "tile %.3f x %.3f um, aspect 1:%.2f" [dict get $tile die_width] [dict get $tile die_height] $aspect]
judge {abs($start - $tile_target) <= $start_tolerance} \
  [format "tile starts at %.1f%%, not within %.1f of %.1f%%" $start $start_tolerance $tile_target]
judge {abs($aspect - $tile_aspect) <= $aspect_tolerance * $tile_aspect} \
  [format "tile aspect 1:%.2f, not 1:%.1f" $aspect $tile_aspect]

# Judge the top: own cells and SRAMs over the core less the tiles
set top [read_figures $build_dir/layout/top.tsv {cell_area start_area ram_area tile_area core_area die_width die_height
  tile_count channel_south channel_west_end channel_east_end channel_band tile_gap pin_channel_widest pin_channel_narrowest
  spare_cells spare_area}]
dict with top {
  set region [expr {$core_area - $tile_area}]
  set start [expr {100.0 * ($start_area + $ram_area) / $region}]
  set final [expr {100.0 * ($cell_area + $ram_area) / $region}]
  set aspect [expr {$die_width / $die_height}]
}
puts [format "top utilization %.1f%% at synthesis, %.1f%% routed (own cells %.1f + SRAMs %.1f um2 over %.1f um2 of core less tiles)" \
  $start $final [dict get $top cell_area] [dict get $top ram_area] $region]
spare_text top $top $region
puts [format "block %.2f x %.2f um, aspect %.2f:1" [dict get $top die_width] [dict get $top die_height] $aspect]
judge {abs($start - $top_target) <= $start_tolerance} \
  [format "top starts at %.1f%%, not within %.1f of %.1f%%" $start $start_tolerance $top_target]
judge {abs($aspect - $block_aspect) <= $aspect_tolerance * $block_aspect} \
  [format "block aspect %.2f:1, not within %.0f%% of %.1f:1" $aspect [expr {100 * $aspect_tolerance}] $block_aspect]
judge {[dict get $top tile_count] == 8 && [dict get $top tile_gap] == 0.0} \
  "tiles: [dict get $top tile_count] found, gaps up to [dict get $top tile_gap] um"

# Judge the channels
# The band between the tile row and the SRAMs may be closed.
set text {}
foreach name {south west_end east_end band} {
  set width [dict get $top channel_$name]
  set least [expr {$name eq "band" ? 0.0 : 1e-6}]
  lappend text [format "%s %.2f" $name $width]
  judge {$width >= $least && $width <= $channel_limit} [format "%s channel %.2f um" $name $width]
}
lappend text [format "SRAM pins %.2f to %.2f" [dict get $top pin_channel_narrowest] [dict get $top pin_channel_widest]]
judge {[dict get $top pin_channel_narrowest] > 0.0 && [dict get $top pin_channel_widest] <= $channel_limit} \
  "SRAM pin channels up to [dict get $top pin_channel_widest] um"
puts "top channels [join $text {, }] um (at most $channel_limit)"

verdict "utilization" $failures
