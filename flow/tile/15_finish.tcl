# Fill and final views

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common steps.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)
set final_dir $build_dir/final
file mkdir $final_dir

open_stage $build_dir/14_eco.odb $::env(TILE_SDC)

# Fill the rows
stage_banner "fill"
fill_rows

# Trace the chains through the hold cells on the scan inputs
stage_banner "scan chains"
scan_trace_chains scan_in scan_out 2

# List the spare cells
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source [file join [file dirname [info script]] .. common spares.tcl]
  file mkdir $build_dir/reports
  report_spare_cells $build_dir/reports/spares.txt
}

# Write the final views and extract
write_final_views $build_dir/15_finish.odb $final_dir assens_tile
