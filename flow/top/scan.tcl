# Top scan chains by clock

source [file join [file dirname [info script]] .. common scan.tcl]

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
# flop that drives no port and is none of the synchronisers' first stages.
proc stitch_top_chain {index flops first_stages stream} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
  set order [nearest_neighbour_order $flops [$pin_box xMin] [$pin_box yMin]]
  set order [scan_chain_end $order $first_stages]
  if {$order eq {}} {
    error "chain $index has no flop that may end it"
  }
  scan_connect_chain $index "scan_in\[$index\]" "scan_out\[$index\]" $order $stream
  puts "scan chain $index: [llength $order] flops, ends on [[lindex $order end] getName]"
}
