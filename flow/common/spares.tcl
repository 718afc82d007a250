# Spare cells

set ::spare_tie_master TIELOx1_ASAP7_75t_L

# Return the instances named as spares of the prefix
proc find_spare_cells {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}_\\d+_\\d+_(\\d+|tie)\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Create one spare cell in a row and tie its pins of the given direction
# to the net. Every pin is connected before dont-touch is set, because the
# database refuses to connect a dont-touch instance. Flops are kept
# touchable for the clock tree builder, so timing repair may swap them to
# another flavor of the same footprint.
proc create_spare_cell {block master name x y orient net direction} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      odb::dbITerm_connect $iterm $net
    }
  }
  if {![$master isSequential]} {
    $inst setDoNotTouch 1
  }
  return $inst
}

# Lay a grid of spare clusters over the core, one cluster per grid cell.
# A cluster is a list of {master count} pairs and gets a tie cell of its
# own. A point on a macro or its halo moves to the nearest free row in
# its grid cell, or is dropped when the cell has none.
proc place_spare_cells {prefix cluster columns rows {halo 2.0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength [find_spare_cells $block $prefix]] > 0} {
    error "spares: the block already holds spare cells named ${prefix}_*"
  }

  # Look up the masters
  set tie_master [$db findMaster $::spare_tie_master]
  set masters {}
  foreach entry $cluster {
    lassign $entry name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters {*}[lrepeat $count $master]
  }
  if {$tie_master eq "NULL"} {
    error "spares: no master $::spare_tie_master"
  }
  set cluster_width 0
  set cluster_area 0.0
  foreach master [concat [list $tie_master] $masters] {
    incr cluster_width [$master getWidth]
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # Collect the rows
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_list {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
  }

  # Collect what the spares must stay off, by row: macros with their halo,
  # fixed cells such as taps, regions and hard blockages. Other cells are
  # not legal yet and are left to detailed placement.
  set halo_dbu [expr {round($halo * $dbu)}]
  set macros {}
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
      set rect [lmap value $rect sign {-1 -1 1 1} {expr {$value + $sign * $halo_dbu}}]
      lappend macros [list [$inst getName] {*}$rect]
      lappend obstacles $rect
    } elseif {[$inst isFixed]} {
      lappend obstacles $rect
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set blocked [dict create]
  foreach rect $obstacles {
    lassign $rect x_low y_low x_high y_high
    set first [expr {int(floor(double($y_low - [$core yMin]) / $row_height))}]
    set last [expr {int(ceil(double($y_high - [$core yMin]) / $row_height)) - 1}]
    for {set row_key $first} {$row_key <= $last} {incr row_key} {
      dict lappend blocked $row_key [list $x_low $x_high]
    }
  }

  # Place each cluster
  set grid_width [expr {double([$core dx]) / $columns}]
  set grid_height [expr {double([$core dy]) / $rows}]
  set placed_names {}
  set cluster_count 0
  set dropped 0
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set base ${prefix}_${column}_${row_index}
      set cell_x_low [expr {[$core xMin] + $column * $grid_width}]
      set cell_x_high [expr {$cell_x_low + $grid_width}]
      set cell_y_low [expr {[$core yMin] + $row_index * $grid_height}]
      set cell_y_high [expr {$cell_y_low + $grid_height}]
      set point_x [expr {($cell_x_low + $cell_x_high) / 2.0}]
      set point_y [expr {($cell_y_low + $cell_y_high) / 2.0}]

      # Find the macro under the point, if any
      set macro ""
      foreach entry $macros {
        lassign $entry name x_low y_low x_high y_high
        if {$point_x >= $x_low && $point_x < $x_high && $point_y >= $y_low && $point_y < $y_high} {
          set macro $name
          break
        }
      }

      # Find the nearest free stretch of row inside the grid cell
      set best {}
      set best_distance Inf
      foreach entry $row_list {
        lassign $entry x_low y_low x_high y_high orient site_width origin_x
        if {$y_low < $cell_y_low || $y_high > $cell_y_high} {
          continue
        }
        set start [expr {max($x_low, int(ceil($cell_x_low)))}]
        set end [expr {min($x_high, int(floor($cell_x_high)))}]
        set row_key [expr {round(double($y_low - [$core yMin]) / $row_height)}]
        set cuts {}
        if {[dict exists $blocked $row_key]} {
          set cuts [lsort -integer -index 0 [dict get $blocked $row_key]]
        }
        lappend cuts [list $end $end]
        foreach cut $cuts {
          lassign $cut cut_low cut_high
          set gap_end [expr {min($cut_low, $end)}]
          if {$gap_end - $start >= $cluster_width} {
            set x [expr {min(max($point_x - $cluster_width / 2.0, $start), $gap_end - $cluster_width)}]
            set x [expr {$origin_x + round(($x - $origin_x) / $site_width) * $site_width}]
            if {$x < $start} {
              incr x $site_width
            }
            if {$x + $cluster_width > $gap_end} {
              incr x -$site_width
            }
            if {$x >= $start} {
              set distance [expr {hypot($x + $cluster_width / 2.0 - $point_x, ($y_low + $y_high) / 2.0 - $point_y)}]
              if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $y_low $orient]
              }
            }
          }
          set start [expr {max($start, $cut_high)}]
        }
      }
      if {$best eq ""} {
        incr dropped
        puts [format "spares %d %d: dropped, no free row near %.3f %.3f um%s" $column $row_index \
          [expr {$point_x / $dbu}] [expr {$point_y / $dbu}] [expr {$macro eq "" ? "" : " on $macro"}]]
        continue
      }
      lassign $best x y orient

      # Create the tie net, the tie cell and the spares side by side. The
      # net is not named like the tie cell, because a net and an instance of
      # one name clash in the written netlist.
      set net [odb::dbNet_create $block ${base}_tie_net]
      set inst [create_spare_cell $block $tie_master ${base}_tie $x $y $orient $net OUTPUT]
      lappend placed_names [$inst getName]
      incr x [$tie_master getWidth]
      set index 0
      foreach master $masters {
        set inst [create_spare_cell $block $master ${base}_$index $x $y $orient $net INPUT]
        lappend placed_names [$inst getName]
        incr x [$master getWidth]
        incr index
      }
      $net setDoNotTouch 1
      incr cluster_count

      set moved [expr {$macro eq "" ? "" : [format ", moved %.3f um off %s" [expr {$best_distance / $dbu}] $macro]}]
      puts [format "spares %d %d: %d cells, %.3f um2 at %.3f %.3f um%s" $column $row_index [expr {[llength $masters] + 1}] \
        $cluster_area [expr {double([lindex $best 0]) / $dbu}] [expr {double($y) / $dbu}] $moved]
    }
  }

  # Record the spares in the database for later reports
  set property [odb::dbStringProperty_find $block ${prefix}_cells]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block ${prefix}_cells $placed_names
  } else {
    $property setValue $placed_names
  }

  if {$dropped > 0} {
    puts "spares dropped: $dropped of [expr {$columns * $rows}] points"
  }
  puts [format "spares: %d clusters, %d cells, %.3f um2" $cluster_count [llength $placed_names] \
    [expr {$cluster_count * $cluster_area}]]
}

# Write every spare with its master and place, and count them by master,
# so that the spares can be taken out of the design's own cell area
proc report_spare_cells {file {prefix spare}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spares [find_spare_cells $block $prefix]
  if {[llength $spares] == 0} {
    error "spares: no spare cells named ${prefix}_* in [$block getName]"
  }

  # Write the table
  set channel [open $file w]
  puts $channel [format "%-24s %-24s %10s %10s" instance master x_um y_um]
  set counts [dict create]
  set master_areas [dict create]
  set total_area 0.0
  set names {}
  set entries [lsort -dictionary -index 0 [lmap inst $spares {list [$inst getName] $inst}]]
  foreach entry $entries {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $channel [format "%-24s %-24s %10.3f %10.3f" [$inst getName] [$master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts [$master getName]
    dict set master_areas [$master getName] $area
    set total_area [expr {$total_area + $area}]
    lappend names [$inst getName]
  }
  close $channel

  # Count by master
  foreach name [lsort [dict keys $counts]] {
    set count [dict get $counts $name]
    puts [format "spares %-24s %4d  %8.3f um2" $name $count [expr {$count * [dict get $master_areas $name]}]]
  }
  puts [format "spares total: %d cells, %.3f um2, table in %s" [llength $spares] $total_area $file]

  # Compare with the spares that were placed
  set property [odb::dbStringProperty_find $block ${prefix}_cells]
  if {$property ne "NULL"} {
    set missing {}
    foreach name [$property getValue] {
      if {$name ni $names} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      puts "spares missing: [llength $missing] of [llength [$property getValue]], [lrange $missing 0 9]"
    }
  }
}
