# Routed tile clock and timing at one corner

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)
set final_dir $build_dir/final
set report_dir $build_dir/reports
file mkdir $report_dir
set corner $::env(REPORT_CORNER)

# Time the final layout with one corner loaded, as sign-off does
set ::clock_tree_built 1
open_final_corner $build_dir/15_finish.odb $::env(TILE_SDC) $final_dir/assens_tile.spef $corner

# Report insertion, spread and skew of the tree
stage_banner "clock tree at $corner"
set arrivals [register_clock_arrivals dsp_clk]
set insertion [report_arrival_spread all $arrivals]
set times [dict values $arrivals]
set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
report_relay_spread $arrivals [relay_clock_pins]
report_clock_latency
report_clock_skew
report_clock_skew -hold

# Report slack on extracted wires
stage_banner "timing at $corner"
report_final_timing $report_dir $corner

# Hold the slow corner's tree to its window, and every corner to slack
set failures {}
if {$corner eq "SS"} {
  set window [expr {[info exists ::env(INSERTION_WINDOW)] ? $::env(INSERTION_WINDOW) : {250 350}}]
  set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80}]
  if {$insertion < [lindex $window 0] || $insertion > [lindex $window 1]} {
    lappend failures [format "insertion %.1f ps outside %s" $insertion $window]
  }
  if {$spread > $skew_limit} {
    lappend failures [format "register spread %.1f ps over %s" $spread $skew_limit]
  }
}
lappend failures {*}[slack_failures]
if {[llength $failures] > 0} {
  error "tile at $corner: [join $failures {, }]"
}
puts "tile at $corner: clock and slack within limits"
