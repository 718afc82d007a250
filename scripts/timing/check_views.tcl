# Tile timing views against the extracted tile

source [file join [file dirname [file normalize [info script]]] common.tcl]

set build_dir [setting TIMING_BUILD]
set corners [setting VIEW_CORNERS {SS TT FF}]
set limit [setting VIEW_LIMIT 10.0]
set failures {}

# Compare each corner's view with the layout, port by port and edge by edge
foreach corner $corners {
  set layout [read_table $build_dir/tile_layout_$corner/ports.tsv]
  set model [read_table $build_dir/tile_model_$corner/ports.tsv]
  lassign [compare_tables "tile view $corner" $layout $model $limit] worst key compared misses one_sided
  puts [format "tile view %s: %d port arcs compared, worst view - layout %+.1f ps at %s, %d over %.1f ps, %d timed on one side" \
    $corner $compared $worst $key $misses $limit $one_sided]
  if {$compared == 0} {
    lappend failures "tile view $corner: nothing compared"
  }
  if {$misses > 0 || $one_sided > 0} {
    lappend failures "tile view $corner: $misses arcs differ by over $limit ps, $one_sided timed on one side"
  }
}

verdict "tile views" $failures
