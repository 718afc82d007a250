# Top scan flop swap

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count 4

open_top_stage 4_grid

stage_banner "scan swap"
scan_swap_flops scan_en INVx1_ASAP7_75t_L
connect_supplies

write_db $build_dir/5_scan.odb
