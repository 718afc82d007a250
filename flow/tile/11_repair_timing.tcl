# Timing repair after the clock tree

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common steps.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)

# Read the constraints again once the tree has wires, so that the port
# budgets count from the registers' mean clock arrival at each corner
set ::clock_tree_built 1
open_stage $build_dir/10_clock_tree.odb $::env(TILE_SDC) {SS FF}
set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

stage_banner "after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup at SS
stage_banner "repair setup"
repair_design
repair_timing -setup -setup_margin 10
connect_supplies

# Repair hold in functional and in shift mode
stage_banner "repair hold"
repair_hold_both_modes {HB*xp67_ASAP7_75t_R} 6

# Win back setup that the hold cells took
stage_banner "repair setup again"
repair_timing -setup -setup_margin 10
connect_supplies

# Legalize and check
stage_banner "legalize"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_banner "repaired timing"
report_stage_timing
report_cell_mix

write_db $build_dir/11_repair_timing.odb
