# Top congestion map

source [file join [file dirname [info script]] settings.tcl]
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count 4
read_top_views
read_db $build_dir/12_global_route.odb

# Take the gcell grid that global routing left in the database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "12_global_route.odb holds no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
# Close the last column and row at the die edge
set die [$block getDieArea]
if {[lindex $grid_x end] < [$die xMax]} {
  lappend grid_x [$die xMax]
}
if {[lindex $grid_y end] < [$die yMax]} {
  lappend grid_y [$die yMax]
}

# Signal layers from the lowest to the highest of the route
set tech [ord::get_db_tech]
regexp {^(\S+)-(\S+)$} $signal_layers -> lowest highest
set low [[$tech findLayer $lowest] getRoutingLevel]
set high [[$tech findLayer $highest] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $low && $level <= $high} {
    lappend layers $layer
  }
}
set layer_names [lmap layer $layers {$layer getName}]

# Write one line per gcell with its box in um and the capacity and usage
# of each routing layer in tracks
set map_file $report_dir/congestion_map.csv
set stream [open $map_file w]
set header {x0 y0 x1 y1}
foreach name $layer_names {
  lappend header ${name}_capacity ${name}_usage
}
puts $stream [join $header ,]
set worst 0.0
set full 0
set count 0
set total_usage 0
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
for {set row 0} {$row < $rows} {incr row} {
  set y0 [expr {[lindex $grid_y $row] / double($dbu)}]
  set y1 [expr {[lindex $grid_y $row+1] / double($dbu)}]
  for {set column 0} {$column < $columns} {incr column} {
    set line [list [expr {[lindex $grid_x $column] / double($dbu)}] $y0 \
      [expr {[lindex $grid_x $column+1] / double($dbu)}] $y1]
    set cell_worst 0.0
    foreach layer $layers {
      set capacity [expr {int([$grid getCapacity $layer $column $row])}]
      set usage [expr {int([$grid getUsage $layer $column $row])}]
      lappend line $capacity $usage
      incr total_usage $usage
      if {$capacity > 0} {
        set cell_worst [expr {max($cell_worst, double($usage) / $capacity)}]
      }
    }
    puts $stream [join $line ,]
    set worst [expr {max($worst, $cell_worst)}]
    if {$cell_worst > 1.0} {
      incr full
    }
    incr count
  }
}
close $stream
if {$total_usage == 0} {
  file delete $map_file
  error "the gcell grid of 12_global_route.odb holds no usage"
}

puts "congestion map: $columns x $rows gcells, layers $layer_names"
puts [format "congestion worst layer usage %.0f%%, %d gcells above 100%% (%.1f%%)" \
  [expr {100.0 * $worst}] $full [expr {100.0 * $full / max($count, 1)}]]
puts "wrote $map_file"
