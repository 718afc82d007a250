# Routed-database ECO

# Extract the routed wires and read them into each corner on its own,
# because one read for all corners leaves the fast corner's hold off.
proc eco_extract {spef_file corners} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}

# Return the worst slacks at SS and FF and the miss counts. Shift hold is
# read with scan_en at 1, and the limits with its case lifted, because
# repair_design buffers the enable's tree that way.
proc eco_figures {} {
  set figures [dict create]
  foreach corner {SS FF} {
    dict set figures setup_$corner [worst_slack -max -corner $corner]
    dict set figures hold_$corner [worst_slack -min -corner $corner]
  }
  dict set figures setup_misses [sta::endpoint_violation_count max]
  dict set figures hold_misses [sta::endpoint_violation_count min]

  set_case_analysis 1 [get_ports scan_en]
  dict set figures shift_hold [worst_slack -min]
  dict set figures shift_hold_misses [sta::endpoint_violation_count min]

  unset_case_analysis [get_ports scan_en]
  dict set figures slew_misses [sta::max_slew_violation_count]
  dict set figures cap_misses [sta::max_capacitance_violation_count]
  dict set figures fanout_misses [sta::max_fanout_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $figures
}

proc eco_miss_count {figures} {
  set count 0
  foreach key {setup_misses hold_misses shift_hold_misses slew_misses cap_misses fanout_misses} {
    incr count [dict get $figures $key]
  }
  return $count
}

proc eco_report {label figures} {
  puts [format "eco %s: setup SS %.1f FF %.1f ps, hold SS %.1f FF %.1f ps, shift hold %.1f ps" $label \
    {*}[lmap key {setup_SS setup_FF hold_SS hold_FF shift_hold} {dict get $figures $key}]]
  puts [format "eco %s: misses setup %d, hold %d, shift hold %d, slew %d, capacitance %d, fanout %d" $label \
    {*}[lmap key {setup_misses hold_misses shift_hold_misses slew_misses cap_misses fanout_misses} {dict get $figures $key}]]
}

proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Record every cell's master and place and every signal net's pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [eco_cell_state $inst]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Repair what misses, each with the flow's own margins
proc eco_repair {figures design_args setup_args hold_cells hold_margin} {
  set limit_misses 0
  foreach key {slew_misses cap_misses fanout_misses} {
    incr limit_misses [dict get $figures $key]
  }
  if {$limit_misses > 0} {
    stage_banner "repair slew, load and fanout"
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$design_args
    set_case_analysis 0 [get_ports scan_en]
  }
  if {[dict get $figures setup_misses] > 0} {
    stage_banner "repair setup"
    repair_timing -setup {*}$setup_args
  }
  if {[dict get $figures hold_misses] + [dict get $figures shift_hold_misses] > 0} {
    stage_banner "repair hold"
    repair_hold_both_modes $hold_cells $hold_margin
    if {[worst_slack -max] < 0} {
      stage_banner "repair setup after hold"
      repair_timing -setup {*}$setup_args
    }
  }
  connect_supplies
}

# Legalize the cells that the repairs added, resized or moved. Every other
# cell is locked while the placer runs, so that no routed neighbour moves.
proc eco_legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [eco_cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Return the outline and pin boxes of a master. A threshold swap keeps
# them, so its wires stay.
proc eco_footprint {master} {
  set footprint [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend footprint [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $footprint
}

# Compare the design with a snapshot, drop the wires of every net whose
# pins changed or sit on a changed cell, list those nets in a file and
# return the counts
proc eco_changes {snapshot list_file} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict incr counts added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      dict incr counts resized
      set old_master [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
      if {[lrange [dict get $cells $name] 1 end] eq [lrange [eco_cell_state $inst] 1 end]
          && [eco_footprint $old_master] eq [eco_footprint [$inst getMaster]]} {
        continue
      }
    } elseif {[dict get $cells $name] ne [eco_cell_state $inst]} {
      dict incr counts moved
    } else {
      continue
    }
    dict set touched $name 1
  }
  set present [dict create]
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  dict for {name state} $cells {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  set rerouted {}
  set now [lindex [eco_snapshot] 1]
  dict for {name pins} $now {
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
    if {!$changed} {
      foreach pin $pins {
        if {[dict exists $touched [lindex [split $pin /] 0]]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed} {
      continue
    }
    lappend rerouted $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set stream [open $list_file w]
  puts $stream [join $rerouted \n]
  close $stream
  dict set counts rerouted [llength $rerouted]
  return $counts
}

# Return the signal nets with two terminals or more and no wire
proc eco_unwired_nets {} {
  return [lmap net [[ord::get_db_block] getNets] {
    expr {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? [$net getName] : [continue]}
  }]
}

# Route the touched nets and return the violations left
proc eco_route {drc_file bottom_layer top_layer} {
  global_route -end_incremental
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  return [rule_violations $drc_file]
}

# Report what the ECO changed and gained, and stop on anything it left
proc eco_summary {changes violations unwired before after} {
  puts [format "eco changes: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted" \
    {*}[lmap key {added resized moved removed rerouted} {dict get $changes $key}]]
  puts "eco router violations $violations, unwired nets [llength $unwired]"
  eco_report before $before
  eco_report after $after
  set misses [eco_miss_count $after]
  if {$misses > 0 || $violations > 0 || [llength $unwired] > 0} {
    error "eco left $misses misses, $violations router violations and [llength $unwired] unwired nets"
  }
}
