# Netlist patch on a routed database

# Remove every fill cell and return its name, master, place and orientation
proc eco_take_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $fill
}

# Put back each fill cell whose site no cell now covers, with its name,
# and return the count
proc eco_restore_fill {fill} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Note the occupied stretch of each row
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set masters [dict create]
  foreach entry $fill {
    lassign $entry name master_name x y orient
    if {![dict exists $masters $master_name]} {
      dict set masters $master_name [$db findMaster $master_name]
    }
    set master [dict get $masters $master_name]
    set right [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  return $restored
}

# Find the net that a patch line names. A released net is taken by name,
# a register or macro output by its pin, and an input port at the output
# of its port buffer, which every port has.
proc eco_patch_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        dict incr ::eco_patch_counts nets
      }
      return $net
    }
    net {
      set net [$block findNet [lindex $args 0]]
    }
    pin {
      lassign $args inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco patch: no instance $inst_name"
      }
      set net [[$inst findITerm $pin_name] getNet]
    }
    port {
      set port_name [lindex $args 0]
      set net [[$block findBTerm $port_name] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "eco patch: port $port_name has no single port buffer"
      }
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    default {
      error "eco patch: unknown net kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "eco patch: no net for $kind $args"
  }
  return $net
}

# Read the patch: new cells, their pins and the registers that take new data
proc eco_apply_patch {file_name} {
  set ::eco_patch_counts [dict create cells 0 nets 0 rewired 0 old_nets {} cell_names {}]
  proc eco_cell {name master_name source} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco patch: no master $master_name"
    }
    if {[odb::dbInst_create [ord::get_db_block] $master $name] eq "NULL"} {
      error "eco patch: cannot create $name"
    }
    dict incr ::eco_patch_counts cells
    dict lappend ::eco_patch_counts cell_names $name
  }
  proc eco_pin {cell_name pin_name kind args} {
    set inst [[ord::get_db_block] findInst $cell_name]
    [$inst findITerm $pin_name] connect [eco_patch_net $kind {*}$args]
  }
  proc eco_rewire {inst_name pin_name kind args} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco patch: no register $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_patch_net $kind {*}$args]
    dict lappend ::eco_patch_counts old_nets $old_net
    dict incr ::eco_patch_counts rewired
  }
  source $file_name
  return $::eco_patch_counts
}

# Remove the cells that drive only dead nets, from the nets that lost their
# loads backwards, and return their names. Registers, macros and port
# drivers stay.
proc eco_sweep {nets} {
  set removed {}
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
      continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    foreach inst $drivers {
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set live 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set other [$iterm getNet]
          if {[llength [$other getBTerms]] || [llength [lmap i [$other getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]]} {
            set live 1
          }
        }
      }
      if {$live} {
        continue
      }
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      lappend queue {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Seed each new cell at the median of the pins on its nets, repeated so
# that cells between new cells settle between their neighbours. The median
# keeps a cell beside the bulk of its pins where they lie far apart, as
# the registers of a read multiplexer do. A seed on a macro moves to the
# nearest edge of the macro.
proc eco_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc eco_seed_places {names} {
  set block [ord::get_db_block]
  set insts [lmap name $names {$block findInst $name}]
  set places [dict create]
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $places $neighbour]} {
            lassign [dict get $places $neighbour] x y
          } elseif {[lsearch -exact $insts $neighbour] < 0} {
            lassign [$neighbour getLocation] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set places $inst [list [eco_median $xs] [eco_median $ys]]
      }
    }
  }
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set core [$block getCoreArea]
  foreach inst $insts {
    if {![dict exists $places $inst]} {
      error "eco seed: [$inst getName] has no placed neighbour"
    }
    lassign [dict get $places $inst] x y
    foreach box $macros {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set moves [list [list [expr {[$box xMin] - $x}] 0] [list [expr {[$box xMax] - $x}] 0] \
          [list 0 [expr {[$box yMin] - $y}]] [list 0 [expr {[$box yMax] - $y}]]]
        set best {}
        foreach move $moves {
          lassign $move dx dy
          set to_x [expr {$x + $dx}]
          set to_y [expr {$y + $dy}]
          if {$to_x < [$core xMin] || $to_x > [$core xMax] || $to_y < [$core yMin] || $to_y >= [$core yMax]} {
            continue
          }
          if {$best eq "" || abs($dx) + abs($dy) < [lindex $best 0]} {
            set best [list [expr {abs($dx) + abs($dy)}] $to_x $to_y]
          }
        }
        lassign $best distance x y
      }
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
}

# Hold every released cell and every net that the patch left alone against
# repair, which then buffers only the nets of the patch, and resizes and
# moves nothing that was released. Placed cells are locked as well,
# because repair moves a buffer that is only marked. Repair would otherwise buffer
# thousands of released nets over the blocks that no limit asks for.
proc eco_hold_released {cells changed_nets} {
  set block [ord::get_db_block]
  set ::eco_placed {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::eco_placed $inst
      }
    }
  }
  set free [dict create]
  foreach name $changed_nets {
    dict set free $name 1
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $free [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc eco_free_released {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach inst $::eco_placed {
    $inst setPlacementStatus PLACED
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Sign each signal net's wire by its entry count, length and box
proc eco_wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] {}
      continue
    }
    set box [$wire getBBox]
    dict set signatures [$net getName] [list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $signatures
}

# Count the cells added, removed, resized and moved since a snapshot, and
# the nets whose wire changed, which go to a file
proc eco_compare {snapshot wires list_file} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  set lines {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $cells $name]} {
      set change added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      set change resized
    } elseif {[dict get $cells $name] ne [eco_cell_state $inst]} {
      set change moved
    } else {
      continue
    }
    dict incr counts $change
    lappend lines "$change $name"
  }
  dict for {name state} $cells {
    if {![dict exists $present $name]} {
      dict incr counts removed
      lappend lines "removed $name"
    }
  }
  set stream [open [file rootname $list_file].cells.txt w]
  puts $stream [join [lsort $lines] \n]
  close $stream
  set rerouted {}
  dict for {name signature} [eco_wire_signatures] {
    if {![dict exists $wires $name] || [dict get $wires $name] ne $signature} {
      lappend rerouted $name
    }
  }
  set stream [open $list_file w]
  puts $stream [join $rerouted \n]
  close $stream
  dict set counts rerouted [llength $rerouted]
  return $counts
}

# Route the touched nets and return the violations left. The global route
# makes no passes against overflow: the released routes already exceed the
# capacity less the margin kept for detailed routing, and each pass routes
# the new nets' neighbours again, which the detailed router then fails to
# close around the SRAMs.
proc eco_route_patch {drc_file bottom_layer top_layer} {
  global_route -end_incremental -congestion_iterations 0

  # Route again from what is left where a route ends with violations,
  # because the router then works on the faulty wires alone
  for {set start 1} {$start <= 3} {incr start} {
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set violations 0
    set stream [open $drc_file]
    while {[gets $stream line] >= 0} {
      if {[string match violation* $line]} {
        incr violations
      }
    }
    close $stream
    puts "eco route, start $start: $violations violations"
    if {$violations == 0} {
      break
    }
  }
  return $violations
}

# List the nets whose pins changed since a snapshot. The incremental global
# route drops their wires and the detailed router draws them again.
proc eco_changed_nets {snapshot list_file} {
  set nets [lindex $snapshot 1]
  set changed {}
  dict for {name pins} [lindex [eco_snapshot] 1] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      lappend changed $name
    }
  }
  set stream [open $list_file w]
  puts $stream [join $changed \n]
  close $stream
  puts "eco nets: [llength $changed] with changed pins"
  return $changed
}
