# Routed top clock and timing at one corner

source [file join [file dirname [info script]] settings.tcl]
source [file join $project_root flow common report.tcl]
source [file join [file dirname [info script]] clock.tcl]
set_thread_count 4
set final_dir $build_dir/final
set report_dir $build_dir/reports
file mkdir $report_dir
set corner $::env(REPORT_CORNER)

# Time the final layout with one corner loaded, as sign-off does
open_top_corner $build_dir/15_finish.odb $final_dir/assens_tx.spef $corner
set tile_tables [tile_tree_tables [tile_view $corner]]

# Report the tile pins, the flops behind them and the top's own registers
stage_banner "clock tree at $corner"
set block [ord::get_db_block]
report_flop_windows "tile pins" [tile_pin_windows $block]
lassign [report_block_windows $tile_tables] insertion skew own_mean
set leads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $ram_masters} {
    set pin [get_pins [$inst getName]/clk]
    lassign [pin_window $pin] early late
    lappend leads [expr {$own_mean - ($early + $late) / 2.0}]
    lappend ram_slews [get_property $pin slew_max_rise]
  }
}
puts [format "SRAM clock lead %.1f to %.1f ps, slew up to %.1f ps" [tcl::mathfunc::min {*}$leads] \
  [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::max {*}$ram_slews]]
report_clock_skew
report_clock_skew -hold

# Report the worst setup and hold path of each crossing of the row, with
# the cells that repeat it
proc report_crossing {label pins} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $side path for the $label"
    }
    set stages 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"
          && [regexp {^(BUF|INV|HB)} [get_property [get_property $pin instance] ref_name]]} {
        incr stages
      }
    }
    puts [format "path %-8s %s slack %6.1f ps, %d repeaters, %s to %s" $label $side [get_property $path slack] \
      $stages [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

stage_banner "crossings of the row at $corner"
set hop_pins {}
for {set j 1} {$j < $tile_count} {incr j} {
  lappend hop_pins {*}[get_pins [format {gen_tile[%d].u_tile/ctx_in[*]} $j]]
}
report_crossing "wrap in" [get_pins {gen_tile[7].u_tile/ctx_out[*]}]
report_crossing "wrap out" [get_pins {gen_tile[0].u_tile/ctx_in[*]}]
report_crossing adopt [get_pins {gen_tile[*].u_tile/coef_load}]
report_crossing hop $hop_pins

stage_banner "timing at $corner"
report_final_timing $report_dir $corner

# Hold the tree to its limits at every corner, and slack to zero
set failures [tree_failures $insertion $skew]
lappend failures {*}[slack_failures]
if {[llength $failures] > 0} {
  error "top at $corner: [join $failures {, }]"
}
puts "top at $corner: clock and slack within limits"
