# Final views of the ECO

source [file join [file dirname [info script]] .. top settings.tcl]
source [file join $project_root flow common steps.tcl]
set_thread_count 4
set final_dir $build_dir/final
file mkdir $final_dir

# Write them under the top's final stage name, which the view scripts read
open_top_stage 1_patch
write_final_views $build_dir/15_finish.odb $final_dir assens_tx
