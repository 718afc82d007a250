# Routed tile cell mix

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
set build_dir $::env(TILE_BUILD)

read_physical_views
read_db $build_dir/15_finish.odb

# Sum cells and area by flavor, leaving out fill and taps. Hold cells are
# the hold repair's own instances and every delay cell, since repair also
# turns port buffers into delay cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $flavor
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match HB* $name]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

stage_banner "cell mix"
dict for {flavor count} $counts {
  puts [format "cells %-2s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cell_count}]]
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $cell_count}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "cells total %d, area %.1f um2" $cell_count $cell_area]
puts [format "hold cells %d, area %.1f um2, %.2f%% of cell area" $hold_count $hold_area $hold_share]
puts [format "slvt share %.2f%% of cells" $slvt_share]

# Check both shares against their caps
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]
set hold_limit [expr {[info exists ::env(HOLD_AREA_LIMIT)] ? $::env(HOLD_AREA_LIMIT) : 8.0}]
check_cell_shares tile $slvt_share $slvt_limit $hold_share $hold_limit
