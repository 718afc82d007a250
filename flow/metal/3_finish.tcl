# Final views of the metal-only ECO

source [file join [file dirname [info script]] .. top settings.tcl]
source [file join $project_root flow common steps.tcl]
source [file join $project_root flow common report.tcl]
set_thread_count [setting_from_env METAL_THREADS 8]
set final_dir $build_dir/final
file mkdir $final_dir $build_dir/reports

# Read the spliced layout as the released top was read
read_physical_views
read_lef $ram_lef_dir/fakeram_256x64.lef
read_lef $ram_lef_dir/fakeram_32x46.lef
read_lef $tile_lef
read_def $build_dir/2_route.def
connect_supplies

# Check the rules on the whole layout, as the router checks them, and
# stop on any marker before the final views are written
stage_banner "design rules"
set drc_report $build_dir/reports/metal_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
set violations [rule_violations $drc_report]
puts "metal drc: $violations markers, report in $drc_report"
if {$violations > 0} {
  error "metal drc: $violations markers in the spliced layout"
}

write_final_views $build_dir/15_finish.odb $final_dir assens_tx
