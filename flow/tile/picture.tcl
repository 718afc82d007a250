# Placed tile picture

source [file join [file dirname [info script]] .. common platform.tcl]
set build_dir $::env(TILE_BUILD)

read_physical_views
read_def $build_dir/assens_tile.def

# Draw the whole die
save_image -resolution 0.05 $build_dir/tile_placed.png
