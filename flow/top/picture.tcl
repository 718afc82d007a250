# Placed top picture

source [file join [file dirname [info script]] settings.tcl]

read_top_views
read_def $build_dir/assens_tx.def

# Hide the wires and pin shapes, so that cells and macros show
save_image -resolution 0.25 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  $build_dir/top_placed.png
