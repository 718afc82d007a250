# Timing repair after placement

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common steps.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)

open_stage $build_dir/7_stitch.odb $::env(TILE_SDC)
set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement

# Report slack as placed
stage_banner "before repair"
report_wns
report_tns

# Buffer the ports and repair slew, load and fanout
stage_banner "repair design"
repair_placed_design

# Repair setup on the placed wires
stage_banner "repair timing"
estimate_parasitics -placement
repair_timing -setup
connect_supplies
report_wns
report_tns

write_db $build_dir/8_repair.odb
