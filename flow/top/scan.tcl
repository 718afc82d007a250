# Top scan chains by clock

source [file join [file dirname [info script]] .. common scan.tcl]

# Swap every flop for its scan twin, as scan_swap_flops does, but pass over
# the SRAMs, which the database also marks as sequential.
proc scan_swap_top {enable_port inverter_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable_port]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq {}} {
      error "no scan twin for [$inst getName] ($master_name)"
    }
    lassign $twin twin_name has_q
    set name [$inst getName]
    set d_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set output_net [[$inst findITerm [expr {$has_q ? "Q" : "QN"}]] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    [$flop findITerm D] connect $d_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    if {$has_q} {
      set qn_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $qn_net
      set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] ${name}_q_inv]
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $output_net
      incr inverted
    } elseif {$output_net ne "NULL"} {
      [$flop findITerm QN] connect $output_net
    }
    incr swapped
  }

  # Let the enable open every clock gate, so that gated registers shift too.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    set old_net [$se getNet]
    if {$old_net ne "NULL"} {
      $se disconnect
    }
    $se connect $enable_net
    drop_dead_logic $old_net
    incr gates
  }
  puts "scan swap: $swapped flops to SDFH, $inverted with an output inverter, $gates clock gates on $enable_port"
}

# Driver of a net: an output pin or an input port
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Follow a pin's net back through buffers, inverters and clock gates, and
# return the port or pin where the trace ends.
proc trace_back {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    set master_name [[$inst getMaster] getName]
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return $driver
    }
  }
  error "trace from [[$iterm getInst] getName] does not end"
}

# Clock port of a flop
proc flop_clock {flop} {
  set driver [trace_back [$flop findITerm CLK]]
  if {[lindex $driver 0] ne "port"} {
    return {}
  }
  return [lindex $driver 1]
}

# First stage of a synchroniser: its data comes, through buffers at most,
# from an asynchronous port or from a flop of another clock.
proc first_sync_stage {flop async_ports} {
  set driver [trace_back [$flop findITerm D]]
  lassign $driver kind item
  if {$kind eq "port"} {
    return [expr {$item in $async_ports}]
  }
  if {$kind eq "pin"} {
    set source [$item getInst]
    if {[$source findITerm CLK] ne "NULL" && [[$source getMaster] isSequential]} {
      return [expr {[flop_clock $source] ne [flop_clock $flop]}]
    }
  }
  return 0
}

# Order flops by nearest neighbour from a start point, with a bucket grid
# to keep the search short.
proc nearest_neighbour_order {flops start_x start_y} {
  set bucket [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set grid [dict create]
  foreach flop $flops {
    lassign [inst_center $flop] x y
    dict lappend grid "[expr {$x / $bucket}] [expr {$y / $bucket}]" $flop
  }
  set left [llength $flops]
  set order {}
  set x $start_x
  set y $start_y
  while {$left > 0} {
    set best {}
    set best_distance 0
    set column [expr {$x / $bucket}]
    set row [expr {$y / $bucket}]
    for {set radius 0} {$best eq {} || $radius * $bucket < $best_distance + $bucket} {incr radius} {
      for {set i [expr {$column - $radius}]} {$i <= $column + $radius} {incr i} {
        for {set j [expr {$row - $radius}]} {$j <= $row + $radius} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $radius || ![dict exists $grid "$i $j"]} {
            continue
          }
          foreach flop [dict get $grid "$i $j"] {
            lassign [inst_center $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq {} || $distance < $best_distance} {
              set best $flop
              set best_distance $distance
              set best_key "$i $j"
            }
          }
        }
      }
      if {$radius > 1000} {
        error "nearest neighbour search ran away"
      }
    }
    set members [dict get $grid $best_key]
    set position [lsearch -exact $members $best]
    dict set grid $best_key [lreplace $members $position $position]
    lappend order $best
    lassign [inst_center $best] x y
    incr left -1
  }
  return $order
}

# Stitch one chain from scan_in[index] to scan_out[index] through the
# given flops, in location order from the input pin. The chain ends on a
# flop that is no synchroniser's first stage and drives no port.
proc stitch_top_chain {index flops async_ports stream} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
  set order [nearest_neighbour_order $flops [$pin_box xMin] [$pin_box yMin]]

  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    set flop [lindex $order $last]
    set qn_net [[$flop findITerm QN] getNet]
    if {![first_sync_stage $flop $async_ports]
        && ($qn_net eq "NULL" || [llength [$qn_net getBTerms]] == 0)} {
      break
    }
  }
  if {$last < 0} {
    error "chain $index has no flop that may end it"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous_net [port_net $block "scan_in\[$index\]"]
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous_net
    }
  }
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    drop_dead_logic $old_net
  }
  $out_bterm connect $previous_net

  puts $stream "chain $index scan_in\[$index\] scan_out\[$index\] [llength $order]"
  foreach flop $order {
    puts $stream "  [$flop getName]"
  }
  puts "scan chain $index: [llength $order] flops, ends on [[lindex $order end] getName]"
}
