# Routed top picture

source [file join [file dirname [info script]] settings.tcl]

read_top_views
read_def $build_dir/final/assens_tx.def

# Show cells, macros and the M3 and M4 routing, not the straps
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/top_routed.png"}]
save_image -resolution 0.35 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
puts "picture: $picture"
