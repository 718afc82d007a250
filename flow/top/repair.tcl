# Top cell counts

proc is_own_cell {master} {
  set name [$master getName]
  return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]
    && [regexp {_ASAP7_75t_(L|R|SL)$} $name]}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum the area of the top's own standard cells, without macros, taps and fill
proc own_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_own_cell [$inst getMaster]]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Write the names of the cells that hold repair added
proc record_hold_cells {before file_name} {
  set stream [open $file_name w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $stream [$inst getName]
      incr count
    }
  }
  close $stream
  puts "hold repair added $count cells, listed in $file_name"
}

# Report hold cells and SLVT cells against their caps. Hold cells are those
# that hold repair added and every delay cell, since repair also turns
# port buffers into delay cells.
proc report_hold_share {list_file} {
  set listed [dict create]
  if {[file exists $list_file]} {
    set stream [open $list_file]
    foreach name [split [string trim [read $stream]] \n] {
      dict set listed $name 1
    }
    close $stream
  }
  set counts [dict create L 0 R 0 SL 0]
  set cell_count 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_own_cell $master]} {
      continue
    }
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor
    dict incr counts $flavor
    incr cell_count
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $listed [$inst getName]] || [string match HB* [$master getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  set slvt_share [expr {100.0 * [dict get $counts SL] / $cell_count}]
  puts [format "own cells %d, area %.1f um2" $cell_count $cell_area]
  puts [format "hold cells %d, area %.1f um2, %.2f%% of own cell area (cap %.1f%%)" \
    $hold_count $hold_area $hold_share $::hold_area_limit]
  puts [format "slvt cells %d, %.2f%% of own cells (cap %.1f%%)" [dict get $counts SL] $slvt_share $::slvt_limit]
  return [list $hold_share $slvt_share]
}
