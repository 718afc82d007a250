# Tap cells

source [file join [file dirname [info script]] .. common platform.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)

open_stage $build_dir/2_pins.odb $::env(TILE_SDC)

# Place taps at 25 um, inside the 30 um that a cell may lie from one
stage_banner "tap cells"
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

write_db $build_dir/3_taps.odb
