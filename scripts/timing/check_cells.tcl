# SLVT and hold-buffer shares at each level

source [file join [file dirname [file normalize [info script]]] common.tcl]

set build_dir [setting TIMING_BUILD]
set slvt_limit [setting SLVT_LIMIT 28.0]
set hold_limit [setting HOLD_AREA_LIMIT 8.0]
set failures {}
set keys {cells cell_area L R SL hold_cells hold_area spare_cells spare_area spare_L spare_R spare_SL}

# Judge each level on its own cells
# Spare cells are left out of the cells, the shares and the hold cells, and
# shown apart.
foreach level {tile top} {
  set figures [read_figures $build_dir/layout/$level.tsv $keys]
  dict with figures {
    set slvt_share [expr {100.0 * $SL / $cells}]
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    puts [format "%-4s cells %6d (L %d, R %d, SL %d), area %.1f um2" $level $cells $L $R $SL $cell_area]
    if {$spare_cells > 0} {
      puts [format "%-4s spare cells %d (L %d, R %d, SL %d), area %.1f um2, not in the figures above; with them SLVT %.2f%% of %d cells" \
        $level $spare_cells $spare_L $spare_R $spare_SL $spare_area \
        [expr {100.0 * ($SL + $spare_SL) / ($cells + $spare_cells)}] [expr {$cells + $spare_cells}]]
    }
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
set spares [expr {[dict get $top spare_cells] + $copies * [dict get $tile spare_cells]}]
if {$spares > 0} {
  puts [format "block with %d tiles: %d spare cells, %.1f um2, apart" $copies $spares \
    [expr {[dict get $top spare_area] + $copies * [dict get $tile spare_area]}]]
}

verdict "cell shares" $failures
