# Top fill and final views

source [file join [file dirname [info script]] settings.tcl]
source [file join $project_root flow common steps.tcl]
set_thread_count 4
set final_dir $build_dir/final
file mkdir $final_dir

open_top_stage 14_eco

# Fill the rows
stage_banner "fill"
fill_rows

# List the spare cells
if {[setting_from_env SPARE_CELLS 0]} {
  source [file join $project_root flow common spares.tcl]
  file mkdir $build_dir/reports
  report_spare_cells $build_dir/reports/spares.txt
}

# Write the final views and extract
write_final_views $build_dir/15_finish.odb $final_dir assens_tx
