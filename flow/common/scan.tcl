# Scan insertion on the database

# Map a plain flop to its scan twin, or to nothing.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    return [list SDFHx${drive}_ASAP7_75t_$flavor 0]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(L|R|SL)$} $master_name -> flavor]} {
    return [list SDFHx4_ASAP7_75t_$flavor 1]
  }
  return {}
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Remove a net that lost its last load, with the ties and gates that only
# drove it.
proc drop_dead_logic {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {[[$inst getMaster] isSequential]} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    drop_dead_logic $input
  }
}

# Replace every flop by its scan twin and wire SE to the enable port. The
# ASAP7 scan flop has QN only, so a flop with Q gets an inverter behind it.
# Blocks are passed over, because the database marks them sequential too.
proc scan_swap_flops {enable_port inverter_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable_port]
  set swapped 0
  set inverted 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq {}} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }
    lassign $twin twin_name has_q
    set twin_master [$db findMaster $twin_name]
    set name [$inst getName]
    set d_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set output_net [[$inst findITerm [expr {$has_q ? "Q" : "QN"}]] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin_master $name]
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
  if {[llength $refused] > 0} {
    error "no scan twin for [llength $refused] flops: [lrange $refused 0 9]"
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
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a snake over bands of the given height, top down or
# bottom up.
proc snake_order {flops band downward} {
  set bands [dict create]
  foreach flop $flops {
    lassign [inst_center $flop] x y
    dict lappend bands [expr {$y / $band}] [list $x $flop]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Move the last flop of an order that may end a chain to its end, and
# return the new order, or nothing where no flop may. The last flop must
# drive no port, so that the scan output port gets a net of its own, and
# must not be one of the barred flops.
proc scan_chain_end {order {barred {}}} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    set qn_net [[$flop findITerm QN] getNet]
    if {$flop ni $barred && ($qn_net eq "NULL" || [llength [$qn_net getBTerms]] == 0)} {
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  return {}
}

# Chain the flops in order from the input port through every SI pin to the
# output port, and list the chain in the chain file. SI of each flop takes
# the QN net of the one before, so the shifted data inverts at every flop.
proc scan_connect_chain {chain in_name out_name order stream} {
  set block [ord::get_db_block]
  set previous_net [port_net $block $in_name]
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
  set out_bterm [$block findBTerm $out_name]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    drop_dead_logic $old_net
  }
  $out_bterm connect $previous_net

  puts $stream "chain $chain $in_name $out_name [llength $order]"
  foreach flop $order {
    puts $stream "  [$flop getName]"
  }
}

# Stitch the scan flops by location into chains of equal length. Each chain
# takes a vertical slice of the die and runs down the west half of it and
# back up the east half, so that it starts and ends near the north edge.
# The order is written to chain_file.
proc scan_stitch_chains {in_port out_port chain_count chain_file} {
  set block [ord::get_db_block]
  set band [expr {int(2.16 * [$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [inst_center $inst] 0] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total == 0} {
    error "no scan flops to stitch"
  }
  set stream [open $chain_file w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set slice [lrange $flops $first $last]
    set middle [expr {[llength $slice] / 2}]
    set west {}
    set east {}
    foreach item [lrange $slice 0 [expr {$middle - 1}]] {
      lappend west [lindex $item 1]
    }
    foreach item [lrange $slice $middle end] {
      lappend east [lindex $item 1]
    }
    set order [scan_chain_end [concat [snake_order $west $band 1] [snake_order $east $band 0]]]
    if {$order eq {}} {
      error "chain $chain has no flop that can drive $out_port\[$chain\]"
    }
    scan_connect_chain $chain "$in_port\[$chain\]" "$out_port\[$chain\]" $order $stream
    puts "scan chain $chain: [llength $order] flops, $in_port\[$chain\] to $out_port\[$chain\]"
  }
  close $stream
}

# Find the scan inputs and output ports that a net reaches through buffers
# and inverters.
proc scan_next {net out_port} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match "$out_port\\\[*" [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
        lappend found [list flop $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace every chain from its input port to its output port and check that
# each scan flop lies on exactly one chain.
proc scan_trace_chains {in_port out_port chain_count} {
  set block [ord::get_db_block]
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flop_count
    }
  }
  set visited [dict create]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
    set length 0
    while 1 {
      set next [scan_next $net $out_port]
      if {[llength $next] != 1} {
        error "scan chain $chain forks or breaks after $length flops ([llength $next] successors)"
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "$out_port\[$chain\]"} {
          error "scan chain $chain ends at [$object getName]"
        }
        break
      }
      set flop [$object getInst]
      if {[dict exists $visited [$flop getName]]} {
        error "scan flop [$flop getName] is reached twice"
      }
      dict set visited [$flop getName] $chain
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    puts "scan chain $chain traced: $length flops from $in_port\[$chain\] to $out_port\[$chain\]"
  }
  if {[dict size $visited] != $flop_count} {
    error "[expr {$flop_count - [dict size $visited]}] of $flop_count scan flops are on no chain"
  }
  return $lengths
}
