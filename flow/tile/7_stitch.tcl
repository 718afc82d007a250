# Scan chain stitching

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)

open_stage $build_dir/6_global_place.odb $::env(TILE_SDC)

# Stitch the chains and trace them back
stage_banner "scan stitch"
scan_stitch_chains scan_in scan_out 2 $build_dir/scan_chains.txt
scan_trace_chains scan_in scan_out 2

write_db $build_dir/7_stitch.odb
