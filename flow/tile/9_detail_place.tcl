# Detailed placement

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

open_stage $build_dir/8_repair.odb $::env(TILE_SDC)
set_routing_layers -signal M2-M5 -clock M4-M5

# Legalize and flip cells for shorter wires
stage_banner "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Check supplies and scan chains
check_power_grid -net VDD
check_power_grid -net VSS
stage_banner "scan chains"
scan_trace_chains scan_in scan_out 2

# Report area, flavors and timing on placed wires
stage_banner "placed timing at SS"
report_placed_timing $report_dir/placed_setup.rpt

# Write the database, the DEF for sign-off and pictures, and the abstract
write_db $build_dir/9_detail_place.odb
write_def $build_dir/assens_tile.def
write_verilog $build_dir/assens_tile.placed.v
write_abstract_lef -bloat_occupied_layers $build_dir/assens_tile.lef
