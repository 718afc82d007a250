# Timing of the metal-only ECO at one mode and corner

source [file join [file dirname [info script]] .. top settings.tcl]
source [file join $project_root flow common report.tcl]
set_thread_count 4
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set report_dir $build_dir/reports
file mkdir $report_dir

# Time the layout with one corner loaded, as sign-off does
set sdc_file $project_root/constraints/assens_tx_metal.$mode.sdc
open_top_corner $build_dir/15_finish.odb $build_dir/final/assens_tx.spef $corner
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "metal timing %s %s: setup %.1f ps, hold %.1f ps, misses setup %d, hold %d" $mode $corner \
  $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# Paths through the patch
source [setting_from_env METAL_PATCH [file join $project_root flow metal patch.tcl]]
set patch_pins {}
foreach {name pins} $metal_patch {
  foreach output {Y QN} {
    if {[dict exists $pins $output]} {
      lappend patch_pins [get_pins $name/$output]
    }
  }
}
set stream [open $report_dir/metal_paths_${mode}_$corner.txt w]
foreach side {max min} {
  foreach pin $patch_pins {
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    foreach path $paths {
      puts $stream [format "%s %-28s %8.1f ps  %s -> %s" $side [get_full_name $pin] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $stream
report_checks -path_delay max -through [get_pins rebuffer6012/A] -format full_clock_expanded -digits 1 > $report_dir/metal_coef_load_${mode}_$corner.txt
