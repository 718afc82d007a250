# Placed hold at FF

source [file join [file dirname [info script]] .. common platform.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

read_timing_views FF
read_db $build_dir/9_detail_place.odb
read_sdc $::env(TILE_SDC)
read_wire_rc
estimate_parasitics -placement

# Clocks are still ideal, so this shows the data side of hold only
stage_banner "placed hold at FF"
report_wns -min
report_tns -min
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/placed_hold_ff.rpt
report_checks -path_delay min -digits 1
