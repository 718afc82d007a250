# Tile timing views and abstract

source [file join [file dirname [info script]] .. common platform.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)
set final_dir $build_dir/final
set corner $::env(VIEW_CORNER)

# Load one corner only. With several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
# ::block_views leaves the clock port undriven, because the model would add
# the driver's delay to every arc.
set ::block_views 1
set ::clock_tree_built 1
stage_banner "layout at $corner"
open_final_corner $build_dir/15_finish.odb $::env(TILE_SDC) $final_dir/assens_tile.spef $corner
report_worst_slack -max
report_worst_slack -min

stage_banner "timing model at $corner"
write_timing_model -library_name assens_tile_$corner -cell_name assens_tile \
  $final_dir/assens_tile_$corner.lib

# Write the abstract once, with the slow corner's session
if {$corner eq "SS"} {
  stage_banner "abstract"
  write_abstract_lef -bloat_occupied_layers $final_dir/assens_tile.lef
}
