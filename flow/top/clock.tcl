# Top clock tree queries

# Return the tile's clock tree latency tables from its Liberty view as
# {min {slews delays} max {slews delays}}, rising edge, in ps
proc tile_tree_tables {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set templates [dict create]
  foreach {match name index} [regexp -all -inline {lu_table_template\s*\((\w+)\)\s*\{[^\}]*?index_1\s*\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set tables [dict create]
  set pattern {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\("([^"]*)"\)}
  foreach {match side template values} [regexp -all -inline $pattern $text] {
    dict set tables $side [list [dict get $templates $template] [split $values ,]]
  }
  if {![dict exists $tables min] || ![dict exists $tables max]} {
    error "$lib_file has no clock tree latency for the clock pin"
  }
  return $tables
}

# Interpolate a one-dimensional table, holding the end values beyond it
proc table_value {table slew} {
  lassign $table slews delays
  if {$slew <= [lindex $slews 0]} {
    return [lindex $delays 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set high [lindex $slews $i]
    if {$slew <= $high} {
      set low [lindex $slews [expr {$i - 1}]]
      set fraction [expr {double($slew - $low) / ($high - $low)}]
      set first [lindex $delays [expr {$i - 1}]]
      return [expr {$first + $fraction * ([lindex $delays $i] - $first)}]
    }
  }
  return [lindex $delays end]
}

# Return {early late} of the rising clock edge at a pin
proc pin_window {pin} {
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Return {own {pin {early late}} tiles {pin {early late}}} for the flops
# that dsp_clk reaches: the top's registers at their clock pins, and each
# tile's flops as its clock pin plus the view's latency at the slew there
proc block_flop_windows {tables} {
  set windows [dict create own {} tiles {}]
  foreach pin [all_registers -rise_clock [get_clocks dsp_clk] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $::ram_masters} {
      continue
    }
    lassign [pin_window $pin] early late
    if {[get_property [$pin instance] is_macro]} {
      set early [expr {$early + [table_value [dict get $tables min] [get_property $pin slew_min_rise]]}]
      set late [expr {$late + [table_value [dict get $tables max] [get_property $pin slew_max_rise]]}]
      dict set windows tiles [get_full_name $pin] [list $early $late]
    } else {
      dict set windows own [get_full_name $pin] [list $early $late]
    }
  }
  return $windows
}

# Print the insertion and skew of a set of flop windows and return
# {insertion skew}: insertion is the latest late edge, skew the spread of
# the midpoints
proc report_flop_windows {label windows} {
  set middles {}
  set earliest 1e9
  set latest -1e9
  dict for {name window} $windows {
    lassign $window early late
    lappend middles [expr {($early + $late) / 2.0}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  if {[llength $middles] == 0} {
    error "clock $label: no flops"
  }
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  puts [format "clock %-10s flops %5d  mean %6.1f  first %6.1f  last %6.1f  skew %5.1f  early %6.1f  late %6.1f ps" \
    $label [llength $middles] $mean $low $high [expr {$high - $low}] $earliest $latest]
  return [list $latest [expr {$high - $low}] $mean]
}

# Return {pin {early late}} for the clock pin of every tile
proc tile_pin_windows {block} {
  set windows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      set pin [get_pins [$inst getName]/dsp_clk]
      dict set windows [get_full_name $pin] [pin_window $pin]
    }
  }
  return $windows
}

# Report the windows of the top's own flops, of the tiles' flops and of
# all of them, and return {insertion skew own_mean}: insertion and skew of
# all flops and the mean of the top's own
proc report_block_windows {tables} {
  set windows [block_flop_windows $tables]
  set own_mean [lindex [report_flop_windows own [dict get $windows own]] 2]
  report_flop_windows tiles [dict get $windows tiles]
  lassign [report_flop_windows all [dict merge [dict get $windows own] [dict get $windows tiles]]] insertion skew
  return [list $insertion $skew $own_mean]
}

# Return a failure for an insertion or a skew over its limit
proc tree_failures {insertion skew} {
  set failures {}
  if {$insertion > $::insertion_limit} {
    lappend failures [format "insertion %.1f ps over %.0f" $insertion $::insertion_limit]
  }
  if {$skew > $::skew_limit} {
    lappend failures [format "skew %.1f ps over %.0f" $skew $::skew_limit]
  }
  return $failures
}

# Take the SRAM clock pins off their net and return {instance net} pairs
proc detach_ram_clocks {block masters} {
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no clock net"
    }
    lappend detached [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  return $detached
}

# Return the first signal input or output of an instance
proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal $direction"
}

# Return {net pin x y} for every pin on the nets of a clock's tree that
# feed only other tree buffers. A branch taken near one of these pins sees
# about the pin's arrival.
proc tree_taps {block clock_name} {
  set dbu [$block getDbUnitsPerMicron]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match *_$clock_name [$inst getName]]} {
      continue
    }
    set net [[signal_iterm $inst output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} {
        set trunk 0
      }
    }
    if {!$trunk} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend taps [list [$net getName] $pin_name \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return $taps
}

# Return the middle of the rising edge at a pin
proc pin_middle {name} {
  lassign [pin_window [get_pins $name]] early late
  return [expr {($early + $late) / 2.0}]
}

# Return the tap whose arrival plus the branch's delay comes nearest a
# target, for a load at x y. The delay is base plus wire_delay for each
# micron from the tap to the load, and a long wire also costs a little in
# the score.
proc nearest_tap {taps arrivals base wire_delay target x y reach} {
  set choice {}
  set choice_score 1e9
  foreach tap $taps {
    lassign $tap net_name pin_name tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    set miss [expr {abs([dict get $arrivals $pin_name] + $base + $wire_delay * $distance - $target)}]
    set score [expr {$miss + 0.2 * $distance}]
    if {$score < $choice_score} {
      set choice $tap
      set choice_score $score
    }
  }
  if {$choice eq {}} {
    error "no clock tap within $reach um of $x $y"
  }
  return $choice
}

# Measure the arrival at every tap
proc tap_arrivals {taps} {
  set arrivals [dict create]
  foreach tap $taps {
    dict set arrivals [lindex $tap 1] [pin_middle [lindex $tap 1]]
  }
  return $arrivals
}

# Put a branch buffer on a tap: connect its input and move it beside the
# tap's pin
proc move_to_tap {block buffer tap} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $buffer]
  set input [signal_iterm $inst input]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [$block findNet [lindex $tap 0]]
  $inst setLocation [expr {round([lindex $tap 2] * $dbu)}] [expr {round([lindex $tap 3] * $dbu)}]
}

# Move branch buffers to the taps that bring their loads nearest the
# target. branches holds {buffer load_pin x y tap} lists. Each round
# measures every branch's delay beyond its wire and moves those that miss by
# more than the tolerance, and each ends on the best tap that it was tried
# on.
proc tune_taps {block taps branches target wire_delay tolerance reach rounds} {
  set best [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [tap_arrivals $taps]
    set moved 0
    set worst 0.0
    set next {}
    foreach branch $branches {
      lassign $branch buffer load_pin x y tap
      set arrival [pin_middle $load_pin]
      set error [expr {$arrival - $target}]
      if {![dict exists $best $buffer] || abs($error) < abs([lindex [dict get $best $buffer] 1])} {
        dict set best $buffer [list $tap $error]
      }
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) > $tolerance} {
        set distance [expr {abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y)}]
        set base [expr {$arrival - [dict get $arrivals [lindex $tap 1]] - $wire_delay * $distance}]
        set choice [nearest_tap $taps $arrivals $base $wire_delay $target $x $y $reach]
        if {[lindex $choice 1] ne [lindex $tap 1]} {
          move_to_tap $block $buffer $choice
          set tap $choice
          incr moved
        }
      }
      lappend next [list $buffer $load_pin $x $y $tap]
    }
    set branches $next
    puts [format "tap round %d: worst miss %.1f ps, %d buffers moved" $round $worst $moved]
    if {$moved == 0} {
      break
    }
  }

  # Put every buffer back on its best tap
  foreach branch $branches {
    set buffer [lindex $branch 0]
    set tap [lindex [dict get $best $buffer] 0]
    if {[lindex $tap 1] ne [lindex $branch 4 1]} {
      move_to_tap $block $buffer $tap
    }
  }
  estimate_parasitics -placement
}

# Return the top's own flops' lag behind the tiles' flops at the loaded
# corner: the difference of the mean clock arrivals, midway between early
# and late, as report_block_windows takes them
proc tile_clock_offset {tables} {
  set windows [block_flop_windows $tables]
  set means {}
  foreach group {own tiles} {
    set middles [lmap {name window} [dict get $windows $group] {expr {([lindex $window 0] + [lindex $window 1]) / 2.0}}]
    lappend means [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  }
  return [expr {[lindex $means 0] - [lindex $means 1]}]
}

# Put a buffer of the given master before every tile clock pin, just north
# of the pin, and return the new instances
proc delay_tile_clocks {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::tile_master} {
      continue
    }
    set iterm [$inst findITerm dsp_clk]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set name "tile_clock_delay_[llength $buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $new_net
    [signal_iterm $buffer input] connect $net
    [signal_iterm $buffer output] connect $new_net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}] \
      [expr {[$box yMax] + round(0.3 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

# Take the buffers of delay_tile_clocks out again
proc undo_tile_clock_delay {buffers} {
  foreach buffer $buffers {
    set in_net [[signal_iterm $buffer input] getNet]
    set out_net [[signal_iterm $buffer output] getNet]
    set pins [$out_net getITerms]
    foreach iterm $pins {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
  }
}

# Write the offset at one corner with no buffer and with each candidate
# tried before every tile clock pin, one line each
proc probe_tile_clocks {block tables candidates file_name} {
  set stream [open $file_name w]
  puts $stream "none [tile_clock_offset $tables]"
  foreach master_name $candidates {
    set buffers [delay_tile_clocks $block $master_name]
    puts $stream "$master_name [tile_clock_offset $tables]"
    undo_tile_clock_delay $buffers
  }
  close $stream
}

# Pick the candidate whose larger offset of the two corners is the
# smallest, from the probes at SS and FF, if it beats no buffer by at least
# a picosecond and no buffer misses the tolerance. Returns the master or "".
proc pick_tile_clock_delay {slow_file fast_file tolerance} {
  set offsets [dict create]
  foreach corner {SS FF} file_name [list $slow_file $fast_file] {
    set stream [open $file_name]
    foreach line [split [string trim [read $stream]] \n] {
      dict lappend offsets [lindex $line 0] [lindex $line 1]
    }
    close $stream
  }
  set best ""
  dict for {master pair} $offsets {
    lassign $pair slow fast
    set score [expr {max(abs($slow), abs($fast))}]
    puts [format "tile clock offset with %-22s %+6.1f ps at SS, %+6.1f at FF" $master $slow $fast]
    if {$master eq "none"} {
      set best_score [expr {$score <= $tolerance ? -1.0 : $score - 1.0}]
    } elseif {$score < $best_score} {
      set best_score $score
      set best $master
    }
  }
  return $best
}
