# Timing of a routed top at one mode and corner

source [file join [file dirname [info script]] .. top settings.tcl]
set_thread_count 4
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set label $::env(REPORT_LABEL)

# Time the layout with one corner loaded, as sign-off does
set ::clock_tree_built 1
read_timing_views $corner
read_macro_timing $corner
read_db $::env(REPORT_DB)
read_sdc $project_root/constraints/assens_tx.$mode.sdc
read_wire_rc
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# Report the worst slacks and the misses
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco timing %s %s %s: setup %.1f ps, hold %.1f ps, misses setup %d, hold %d" $label $mode $corner \
  $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
