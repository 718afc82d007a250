# SLVT and hold-buffer shares at each level

source [file join [file dirname [file normalize [info script]]] common.tcl]

set build_dir [setting TIMING_BUILD]
set slvt_limit [setting SLVT_LIMIT 28.0]
set hold_limit [setting HOLD_AREA_LIMIT 8.0]
set failures {}
set keys {cells cell_area L R SL hold_cells hold_area}

# Judge each level on its own cells
foreach level {tile top} {
  set figures [read_figures $build_dir/layout/$level.tsv $keys]
  dict with figures {
    set slvt_share [expr {100.0 * $SL / $cells}]
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    puts [format "%-4s cells %6d (L %d, R %d, SL %d), area %.1f um2" $level $cells $L $R $SL $cell_area]
    puts [format "%-4s SLVT %.2f%% of cells (at most %.1f%%), hold cells %d of %.1f um2, %.2f%% of cell area (under %.1f%%)" \
      $level $slvt_share $slvt_limit $hold_cells $hold_area $hold_share $hold_limit]
  }
  if {$slvt_share > $slvt_limit} {
    lappend failures [format "%s SLVT share %.2f%% over %.1f%%" $level $slvt_share $slvt_limit]
  }
  if {$hold_share >= $hold_limit} {
    lappend failures [format "%s hold cells %.2f%% of cell area, not under %.1f%%" $level $hold_share $hold_limit]
  }
  set $level $figures
}

# Add up the whole block for reference
set copies [dict get $top tile_count]
set cells [expr {[dict get $top cells] + $copies * [dict get $tile cells]}]
set slvt [expr {[dict get $top SL] + $copies * [dict get $tile SL]}]
set area [expr {[dict get $top cell_area] + $copies * [dict get $tile cell_area]}]
set hold_area [expr {[dict get $top hold_area] + $copies * [dict get $tile hold_area]}]
puts [format "block with %d tiles: %d cells, SLVT %.2f%%, hold cells %.2f%% of %.1f um2" \
  $copies $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $hold_area / $area}] $area]

verdict "cell shares" $failures
