# Scan flop swap

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)

open_stage $build_dir/4_grid.odb $::env(TILE_SDC)

# Swap the flops and connect the new cells to the supplies
stage_banner "scan swap"
scan_swap_flops scan_en INVx1_ASAP7_75t_L
connect_supplies

write_db $build_dir/5_scan.odb
