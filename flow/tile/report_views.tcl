# Tile timing views against the layout

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common views.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)
set final_dir $build_dir/final
set report_dir $build_dir/reports
file mkdir $report_dir
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set table_file $report_dir/views_${corner}_layout.tsv

# Leave the clock port undriven as the views were written, and count port
# budgets from the clock port's edge. The model has no registers to take a
# mean arrival from, so both sides must use the port.
set ::block_views 1
set ::clock_tree_built 0

if {$side eq "layout"} {
  stage_banner "layout at $corner"
  open_final_corner $build_dir/15_finish.odb $::env(TILE_SDC) $final_dir/assens_tile.spef $corner
} else {
  # Wrap the view in a netlist with the tile's own ports
  stage_banner "view at $corner"
  read_timing_views $corner
  read_liberty $final_dir/assens_tile_$corner.lib
  set wrapper_file $report_dir/views_${corner}_wrapper.v
  write_view_wrapper $final_dir/assens_tile.v $wrapper_file
  read_verilog $wrapper_file
  link_design assens_tile_view
  read_sdc $::env(TILE_SDC)
  set_propagated_clock [all_clocks]
}

# Take the worst setup and hold slack at every port but the clock. An
# untimed check reads as an infinite slack and is kept as a dash.
proc timed_slack {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return $value
}
set slacks {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port eq "dsp_clk"} {
    continue
  }
  set setup [timed_slack [get_property [get_ports $port] slack_max]]
  set hold [timed_slack [get_property [get_ports $port] slack_min]]
  dict set slacks $port [list $setup $hold]
}

if {$side eq "layout"} {
  set table [open $table_file w]
  dict for {port pair} $slacks {
    puts $table "$port\t[join $pair \t]"
  }
  close $table
  puts "wrote [dict size $slacks] port slacks at $corner to $table_file"
} else {
  # Compare each port's slack with the layout's, setup and hold apart
  set limit [expr {[info exists ::env(VIEW_LIMIT)] ? $::env(VIEW_LIMIT) : 10.0}]
  set table [open $table_file]
  set worst {setup {0.0 -} hold {0.0 -}}
  set misses 0
  set compared 0
  while {[gets $table line] >= 0} {
    lassign [split $line \t] port layout_setup layout_hold
    if {![dict exists $slacks $port]} {
      if {$layout_setup ne "-" || $layout_hold ne "-"} {
        puts "view $corner: $port is missing from the view"
        incr misses
      }
      continue
    }
    lassign [dict get $slacks $port] view_setup view_hold
    foreach check {setup hold} layout_slack [list $layout_setup $layout_hold] view_slack [list $view_setup $view_hold] {
      if {![string is double -strict $layout_slack] || ![string is double -strict $view_slack]} {
        if {[string is double -strict $layout_slack] != [string is double -strict $view_slack]} {
          puts "view $corner $check $port: timed on one side only ($layout_slack, $view_slack)"
          incr misses
        }
        continue
      }
      incr compared
      set difference [expr {$view_slack - $layout_slack}]
      if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $difference $port]
      }
      if {abs($difference) > $limit} {
        incr misses
        if {$misses <= 20} {
          puts [format "view %s %s %s: layout %.1f, view %.1f ps" $corner $check $port $layout_slack $view_slack]
        }
      }
    }
  }
  close $table
  dict for {check pair} $worst {
    puts [format "view %s %-5s worst difference %+.1f ps at %s" $corner $check {*}$pair]
  }
  if {$compared == 0} {
    error "view $corner: no port slack compared"
  }
  if {$misses > 0} {
    error "view $corner: $misses port checks differ by over $limit ps"
  }
  puts "view $corner: $compared port checks within $limit ps"
}
