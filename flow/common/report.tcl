# Timing and cell reports

# Write the worst paths of each group in full, clock tree expanded, to a
# setup file and to a hold file where one is given
proc write_path_reports {count setup_file {hold_file ""}} {
  report_checks -path_delay max -group_path_count $count -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $setup_file
  if {$hold_file ne ""} {
    report_checks -path_delay min -group_path_count $count -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $hold_file
  }
}

# Report the worst path of each check and the slew, load and fanout
# violators
proc report_worst_paths {{sides {max min}}} {
  foreach side $sides {
    report_checks -path_delay $side -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Report area, flavors and setup on placed wires, and write the twenty
# worst setup paths in full. Other options go to the worst slack report.
proc report_placed_timing {setup_file args} {
  estimate_parasitics -placement
  report_design_area
  report_cell_mix
  report_worst_slack -max {*}$args
  report_wns
  report_tns
  write_path_reports 20 $setup_file
  report_worst_paths max
}

# Report slack, the worst paths and the area after a repair or a route.
# With a prefix, the total hold slack is reported too, and the twenty worst
# paths of each check go to prefix_setup.rpt and prefix_hold.rpt.
proc report_stage_timing {{prefix ""}} {
  report_worst_slack -max
  report_worst_slack -min
  report_wns
  report_tns
  if {$prefix ne ""} {
    report_tns -min
    write_path_reports 20 ${prefix}_setup.rpt ${prefix}_hold.rpt
  }
  report_worst_paths
  report_design_area
}

# Report the final slack and worst paths at one corner, with the ten worst
# paths of each check in full
proc report_final_timing {report_dir corner} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  write_path_reports 10 $report_dir/final_setup_$corner.rpt $report_dir/final_hold_$corner.rpt
  report_worst_paths
}

# Return a failure for each check whose worst slack is negative
proc slack_failures {} {
  set failures {}
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {$slack < 0} {
      lappend failures [format "worst %s slack %.1f ps" $side $slack]
    }
  }
  return $failures
}

# Stop where the SLVT share of the cells or the hold cells' share of the
# cell area is over its cap
proc check_cell_shares {level slvt_share slvt_limit hold_share hold_limit} {
  set failures {}
  if {$slvt_share > $slvt_limit} {
    lappend failures [format "SLVT share %.2f%% over %.1f%%" $slvt_share $slvt_limit]
  }
  if {$hold_share >= $hold_limit} {
    lappend failures [format "hold cells %.2f%% of area, not under %.1f%%" $hold_share $hold_limit]
  }
  if {[llength $failures] > 0} {
    error "$level cells: [join $failures {, }]"
  }
  puts "$level cells: within limits"
}

# Count the markers of a rule-check report as the router writes it, one
# "violation type" line a marker with indented source and box lines. Any
# other line stops the stage, so that a report in a form not read here
# never passes as clean.
proc rule_violations {report_file} {
  if {![file exists $report_file]} {
    error "rule check: no report $report_file"
  }
  set count 0
  set stream [open $report_file]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {![regexp {^\s*$|^\s+(srcs:|bbox =|congestion information:)} $line]} {
      close $stream
      error "rule check: unread line in $report_file: $line"
    }
  }
  close $stream
  return $count
}
