# Top timing repair after the clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join $project_root flow common steps.tcl]
source [file join $project_root flow common report.tcl]
source [file join [file dirname [info script]] repair.tcl]
set_thread_count 4
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the constraints again once the tree has wires, so that the port
# budgets count from the registers' mean clock arrival at each corner
set ::clock_tree_built 1
open_top_stage 10_clock_tree {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

stage_banner "after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns
set start_area [own_cell_area]

# Repair setup at SS. Keep a margin on slew and load, and keep the
# repeaters of placement, because estimated wires are shorter than routed
# ones on the long nets across the row. The scan enable's tree is repaired
# too, with its case analysis lifted as at placement.
stage_banner "repair setup"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
connect_supplies

# Repair hold at FF with functional data, then with shift data at the
# flops' scan inputs
stage_banner "repair hold"
set before [instance_names]
repair_hold_both_modes $hold_cells $hold_margin
record_hold_cells $before $build_dir/hold_cells.txt

# Win back setup that the hold cells took
stage_banner "repair setup again"
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
connect_supplies

stage_banner "legalize"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_banner "repaired timing"
report_stage_timing $report_dir/cts
report_cell_mix
report_hold_share $build_dir/hold_cells.txt
puts [format "own cell area %.1f um2 after the tree, %.1f um2 now" $start_area [own_cell_area]]

write_db $build_dir/11_repair_timing.odb
