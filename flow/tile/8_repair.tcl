# Timing repair after placement

source [file join [file dirname [info script]] .. common platform.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)

open_stage $build_dir/7_stitch.odb $::env(TILE_SDC)
set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement

# Report slack as placed
stage_banner "before repair"
report_wns
report_tns

# Buffer the ports and repair slew, load and fanout. The scan enable is held
# at 0 by case analysis, which would leave its net to every flop unbuffered,
# so the case is lifted while its tree is built.
stage_banner "repair design"
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports scan_en]
connect_supplies

# Repair setup on the placed wires
stage_banner "repair timing"
estimate_parasitics -placement
repair_timing -setup
connect_supplies
report_wns
report_tns

write_db $build_dir/8_repair.odb
