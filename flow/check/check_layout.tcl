# Floorplan and scan check

set script_dir [file dirname [file normalize [info script]]]
set project_root [file normalize [file join $script_dir .. ..]]
source [file join $project_root flow common platform.tcl]

foreach name {CHECK_LEVEL CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set (CHECK_LEVEL=tile|top CHECK_DEF=placed.def)"
    exit 2
  }
}
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
if {$level ni {tile top}} {
  puts "FAIL setup: CHECK_LEVEL must be tile or top, not $level"
  exit 2
}

# Take targets from the requirements and the locked limits. The outline is
# sized at the utilization target, and taps, scan and repair add up to ten
# points by the end of placement.
set utilization_target [dict get {tile 58.0 top 52.0} $level]
set utilization_below 5.0
set utilization_above 10.0
set channel_limit 10.0
set allowed_orientations {R0 R180 MX MY}
set chains_per_tile 2
set tile_master assens_tile
set tiles_expected 8
set top_scan_chains {16 dsp_clk 17 apb_clk}
# The tile takes dsp_rst_n from the top's reset synchroniser, timed as a
# synchronous input, so only the top has asynchronous ports
set async_ports [dict get {tile {} top {dsp_rst_n apb_rst_n}} $level]
set design [dict get {tile assens_tile top assens_tx} $level]
set limits_file [file join $project_root signoff $design.limits.toml]

set failures 0
set checks 0
proc report {name passed detail} {
  incr ::checks
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $::level $name $detail]
}

# Run a check body, counting an error in it as a failure of the check
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "could not be checked: $message"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the flow's settings
if {$level eq "top"} {
  if {[catch {source [file join $project_root flow top settings.tcl]} message]} {
    puts "FAIL read: top settings: $message"
    exit 1
  }
  set halo_x $macro_halo_x
  set halo_y $macro_halo_y
} else {
  set halo_x 0.0
  set halo_y 0.0
}

# Read the design
puts "reading $def_file as $level"
if {[catch {
  read_physical_views
  foreach master {fakeram_256x64 fakeram_32x46} {
    read_lef $platform_dir/lef/$master.lef
  }
  if {$level eq "top" && [file exists $tile_lef]} {
    read_lef $tile_lef
  }
  read_def $def_file
} message]} {
  puts "FAIL read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL read: no design in $def_file"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort instances
# Spare cells (named spare_*) stay among the cells for the placement checks
# and are listed apart for the utilization and scan checks.
set tiles {}
set rams {}
set cells {}
set taps {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tile_master} {
    lappend tiles $inst
  } elseif {[$master isBlock]} {
    lappend rams $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend taps $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
}
set macros [concat $tiles $rams]
puts [format "design %s: die %.3f x %.3f um, %d cells (%d of them spare), %d taps, %d SRAMs, %d tiles" [$block getName] \
  [um [$die dx]] [um [$die dy]] [llength $cells] [llength $spares] [llength $taps] [llength $rams] [llength $tiles]]

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  return $area
}

# Check utilization
check utilization {
  set spare_area [area_of $spares]
  set cell_area [expr {[area_of $cells] - $spare_area}]
  set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
  if {$level eq "tile"} {
    set value [expr {100.0 * $cell_area / $core_area}]
    set detail [format "cells %.1f um2 over core %.1f um2" $cell_area $core_area]
  } else {
    set ram_area [area_of $rams]
    set tile_area [area_of $tiles]
    set region [expr {$core_area - $tile_area}]
    set value [expr {100.0 * ($cell_area + $ram_area) / $region}]
    set plain [expr {100.0 * ($cell_area + $ram_area + $tile_area) / $core_area}]
    set detail [format "own cells %.1f + SRAMs %.1f um2 over core %.1f less tiles %.1f um2 (plain figure %.1f%%)" \
      $cell_area $ram_area $core_area $tile_area $plain]
  }
  if {[llength $spares] > 0} {
    append detail [format ", %d spare cells of %.1f um2 apart" [llength $spares] $spare_area]
  }
  set low [expr {$utilization_target - $utilization_below}]
  set high [expr {$utilization_target + $utilization_above}]
  report utilization [expr {$value >= $low && $value <= $high}] \
    [format "%.1f%% against %.0f%% (%.0f to %.0f allowed), %s" $value $utilization_target $low $high $detail]
}

# Check that every cell is placed and clear of the macros and their halos
check halos {
  set unplaced 0
  set intruders {}
  foreach inst [concat $cells $taps] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set x_low [expr {[$box xMin] - round($halo_x * $dbu)}]
    set y_low [expr {[$box yMin] - round($halo_y * $dbu)}]
    set x_high [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y_high [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach inst [concat $cells $taps] {
      set cell [$inst getBBox]
      if {[$cell xMin] < $x_high && [$cell xMax] > $x_low && [$cell yMin] < $y_high && [$cell yMax] > $y_low} {
        lappend intruders "[$inst getName] in [$macro getName]"
      }
    }
  }
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$row_box xMin] < [$box xMax] + round($halo_x * $dbu) && [$row_box xMax] > [$box xMin] - round($halo_x * $dbu)
          && [$row_box yMin] < [$box yMax] + round($halo_y * $dbu) && [$row_box yMax] > [$box yMin] - round($halo_y * $dbu)} {
        incr rows_inside
      }
    }
  }
  report halos [expr {$unplaced == 0 && [llength $intruders] == 0 && $rows_inside == 0 && ($level eq "tile" || ($halo_x > 0 && $halo_y > 0))}] \
    [format "halo %.2f x %.2f um, %d unplaced cells, %d cells and %d rows inside a macro or halo %s" \
      $halo_x $halo_y $unplaced [llength $intruders] $rows_inside [lrange $intruders 0 2]]
}

# Side of the die that a pin lies on
proc pin_side {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return none
  }
  set box [[lindex $bpins 0] getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$::die xMin]}] east [expr {[$::die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] north [expr {[$::die yMax] - [$box yMax]}]]
  set side none
  set best {}
  foreach {name distance} $distances {
    if {$best eq {} || $distance < $best} {
      set side $name
      set best $distance
    }
  }
  return $side
}

proc pin_center_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc pin_center_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ports by name pattern, with the bit index where there is one
proc ports_matching {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc bit_of {bterm} {
  if {[regexp {\[(\d+)\]$} [$bterm getName] -> bit]} {
    return $bit
  }
  return 0
}

# Tiles in generate order, with their x spans
proc tile_spans {} {
  set spans {}
  foreach tile $::tiles {
    regexp {(\d+)} [$tile getName] -> index
    set box [$tile getBBox]
    lappend spans [list $index [um [$box xMin]] [um [$box xMax]] $tile]
  }
  return [lsort -integer -index 0 $spans]
}

# Check pin sides
check pin_sides {
  set wrong {}
  set total 0
  if {$level eq "top"} {
    set spans [tile_spans]
    if {[llength $spans] != $tiles_expected} {
      error "found [llength $spans] tiles, expected $tiles_expected"
    }
    set rules {
      {^stream_(upper|lower)\[} north 16
      {^dac_[iq]\[} south 16
      {^scan_(in|out)\[([0-9]|1[0-5])\]$} north 2
      {^(err_|apb_|dsp_rst_n$|scan_en$|scan_(in|out)\[1[67]\]$)} west 0
      {^dsp_clk$} north 0
    }
    foreach {pattern side bits_per_tile} $rules {
      set group [ports_matching $pattern]
      if {[llength $group] == 0} {
        lappend wrong "no port matches $pattern"
      }
      foreach bterm $group {
        incr total
        set actual [pin_side $bterm]
        if {$actual ne $side} {
          lappend wrong "[$bterm getName] $actual"
          continue
        }
        if {$bits_per_tile > 0} {
          set span [lindex $spans [expr {[bit_of $bterm] / $bits_per_tile}]]
          set x [pin_center_x $bterm]
          if {$x < [lindex $span 1] || $x > [lindex $span 2]} {
            lappend wrong [format "%s at x %.2f outside tile %d" [$bterm getName] $x [lindex $span 0]]
          }
        }
      }
    }
    set clock [$block findBTerm dsp_clk]
    if {$clock ne "NULL"} {
      set offset [expr {[pin_center_x $clock] - [um [expr {[$die xMin] + [$die xMax]}]] / 2}]
      if {abs($offset) > 2.0} {
        lappend wrong [format "dsp_clk %.2f um off the centre" $offset]
      }
    }
  } else {
    set rules {
      {^ctx_in\[} west
      {^ctx_out\[} east
      {^dac_[iq]\[} south
      {^(dsp_clk|dsp_rst_n|stream_|cfg_|coef_|cap_data|scan_)} north
    }
    foreach {pattern side} $rules {
      foreach bterm [ports_matching $pattern] {
        incr total
        set actual [pin_side $bterm]
        if {$actual ne $side} {
          lappend wrong "[$bterm getName] $actual"
        }
      }
    }
    foreach bterm [ports_matching {^ctx_in\[}] {
      set partner [$block findBTerm "ctx_out\[[bit_of $bterm]\]"]
      if {$partner eq "NULL" || abs([pin_center_y $bterm] - [pin_center_y $partner]) > 0.001} {
        lappend wrong "[$bterm getName] not level with its ctx_out"
      }
    }
  }
  report pin_sides [expr {[llength $wrong] == 0 && $total > 0}] \
    "$total pins checked, [llength $wrong] wrong [lrange $wrong 0 4]"
}

# Side of a placed macro that its signal pins touch: found in the master,
# then mirrored by the orientation
proc pin_edge {inst} {
  set master [$inst getMaster]
  set sides [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMin] <= 0} {
          dict incr sides west
        } elseif {[$shape xMax] >= [$master getWidth]} {
          dict incr sides east
        } elseif {[$shape yMin] <= 0} {
          dict incr sides south
        } elseif {[$shape yMax] >= [$master getHeight]} {
          dict incr sides north
        }
      }
    }
  }
  if {[dict size $sides] != 1} {
    return "mixed"
  }
  set side [lindex [dict keys $sides] 0]
  set flips [dict create \
    R0 {} MX {north south south north} MY {west east east west} \
    R180 {west east east west north south south north}]
  if {![dict exists $flips [$inst getOrient]]} {
    return "turned"
  }
  return [string map [dict get $flips [$inst getOrient]] $side]
}

# Free distance from one side of a box to the next macro or the die edge,
# over the box's span along that side
proc gap_from {box side} {
  set limit [dict get [list west [$::die xMin] east [$::die xMax] south [$::die yMin] north [$::die yMax]] $side]
  set nearest [expr {abs([dict get [list west [$box xMin] east [$box xMax] south [$box yMin] north [$box yMax]] $side] - $limit)}]
  foreach other $::macros {
    set obox [$other getBBox]
    if {$side in {west east}} {
      if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
        continue
      }
      set distance [expr {$side eq "west" ? [$box xMin] - [$obox xMax] : [$obox xMin] - [$box xMax]}]
    } else {
      if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} {
        continue
      }
      set distance [expr {$side eq "south" ? [$box yMin] - [$obox yMax] : [$obox yMin] - [$box yMax]}]
    }
    if {$distance >= 0 && $distance < $nearest} {
      set nearest $distance
    }
  }
  return [um $nearest]
}

# Check macro orientation and pin edges
if {$level eq "top"} {
  check macro_orientation {
    set wrong {}
    foreach ram $rams {
      if {[$ram getOrient] ni $allowed_orientations} {
        lappend wrong "[$ram getName] [$ram getOrient]"
      }
    }
    foreach tile $tiles {
      if {[$tile getOrient] ne "R0"} {
        lappend wrong "[$tile getName] [$tile getOrient]"
      }
    }
    report macro_orientation [expr {[llength $wrong] == 0 && [llength $rams] > 0}] \
      "[llength $rams] SRAMs in {$allowed_orientations}, [llength $tiles] tiles R0, [llength $wrong] wrong [lrange $wrong 0 3]"
  }

  check macro_pin_edges {
    set wrong {}
    set widths {}
    foreach ram $rams {
      set side [pin_edge $ram]
      if {$side ni {west east}} {
        lappend wrong "[$ram getName] pins $side"
        continue
      }
      set gap [gap_from [$ram getBBox] $side]
      lappend widths [format %.2f $gap]
      if {$gap <= 0.0 || $gap > $channel_limit} {
        lappend wrong [format "%s pins %s face %.2f um" [$ram getName] $side $gap]
      }
    }
    report macro_pin_edges [expr {[llength $wrong] == 0 && [llength $rams] > 0}] \
      "pin channels [lsort -unique -real $widths] um, [llength $wrong] wrong [lrange $wrong 0 3]"
  }

  # Measure the channels: south, the two ends, and the band from the tiles
  # up to the lowest SRAM
  check channels {
    set spans [tile_spans]
    if {[llength $spans] != $tiles_expected} {
      error "found [llength $spans] tiles, expected $tiles_expected"
    }
    set first [[lindex $spans 0 3] getBBox]
    set last [[lindex $spans end 3] getBBox]
    set measured [list \
      south [um [expr {[$first yMin] - [$die yMin]}]] \
      west_end [um [expr {[$first xMin] - [$die xMin]}]] \
      east_end [um [expr {[$die xMax] - [$last xMax]}]]]
    set abutted 1
    for {set index 1} {$index < [llength $spans]} {incr index} {
      if {[lindex $spans $index 1] != [lindex $spans [expr {$index - 1}] 2]} {
        set abutted 0
      }
    }
    set band {}
    foreach ram $rams {
      set box [$ram getBBox]
      set gap [gap_from $box south]
      if {[$box yMin] > [$first yMax]} {
        lappend band $gap
      }
    }
    lappend measured band [expr {[llength $band] ? [tcl::mathfunc::min {*}$band] : 0.0}]
    set wrong {}
    set text {}
    foreach {name width} $measured {
      lappend text [format "%s %.2f" $name $width]
      if {$width <= 0.0 || $width > $channel_limit} {
        lappend wrong $name
      }
    }
    if {!$abutted} {
      lappend wrong "tiles not abutted"
    }
    report channels [expr {[llength $wrong] == 0}] "[join $text {, }] um (at most $channel_limit), wrong: $wrong"
  }

  # Look for a via on each supply net inside each macro
  check macro_supply {
    set counts [dict create]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "no net $net_name"
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          foreach macro $macros {
            set box [$macro getBBox]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
              dict incr counts "[$macro getName] $net_name $bottom"
            }
          }
        }
      }
    }
    set missing {}
    set least {}
    foreach macro $macros {
      set layer [expr {[lsearch -exact $tiles $macro] >= 0 ? "M5" : "M4"}]
      foreach net_name {VDD VSS} {
        set key "[$macro getName] $net_name $layer"
        set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
        if {$count == 0} {
          lappend missing "[$macro getName] $net_name"
        }
        if {$least eq {} || $count < $least} {
          set least $count
        }
      }
    }
    report macro_supply [expr {[llength $missing] == 0 && [llength $macros] > 0}] \
      "SRAM M4 and tile M5 supply pins reached by vias, at least $least a net and macro, missing: [lrange $missing 0 3]"
  }
}

# Hold routing and supply layers to the locked limits and the flow
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is not a metal"
  }
  return $number
}

check routing_layers {
  set stream [open $limits_file]
  set text [read $stream]
  close $stream
  if {![regexp {top_layer = "(M\d+)"} $text -> top_layer] || ![regexp {top_supply_layer = "(M\d+)"} $text -> supply_layer]} {
    error "no routing layers in $limits_file"
  }
  if {$level eq "top"} {
    set flow_top [lindex [split $signal_layers -] end]
    set flow_clock_top [lindex [split $clock_layers -] end]
    set flow_supply $supply_top_layer
  } else {
    set flow_top {}
    foreach file [glob [file join $project_root flow tile *.tcl]] {
      set stream [open $file]
      foreach line [split [read $stream] \n] {
        if {[regexp {set_routing_layers\s+-signal\s+M\d+-(M\d+)(?:\s+-clock\s+M\d+-(M\d+))?} $line -> signal clock]} {
          lappend flow_top $signal $clock
        }
      }
      close $stream
    }
    set flow_top [lsort -unique [lsearch -all -inline -not $flow_top {}]]
    set flow_clock_top $flow_top
    set flow_supply $top_layer
  }
  set wrong {}
  foreach layer [concat $flow_top $flow_clock_top] {
    if {[layer_number $layer] > [layer_number $top_layer]} {
      lappend wrong "flow routes to $layer"
    }
  }
  if {[llength $flow_top] == 0} {
    lappend wrong "no routing layers in the flow"
  }
  set pin_layers {}
  set supply_pin_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_pin_layers $layer
        } else {
          lappend pin_layers $layer
          if {[layer_number $layer] > [layer_number $top_layer]} {
            lappend wrong "[$bterm getName] on $layer"
          }
        }
      }
    }
  }
  set supply_pin_layers [lsort -unique $supply_pin_layers]
  if {$supply_pin_layers ne [list $supply_layer]} {
    lappend wrong "supply pins on {$supply_pin_layers}"
  }
  set highest 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set highest [expr {max($highest, [layer_number [[$sbox getTechLayer] getName]])}]
        }
      }
    }
  }
  if {$highest != [layer_number $supply_layer]} {
    lappend wrong "supply wires end on M$highest"
  }
  if {$level eq "top" && $flow_supply ne $supply_layer} {
    lappend wrong "flow's supply layer $flow_supply"
  }
  report routing_layers [expr {[llength $wrong] == 0}] \
    "signals to $top_layer (flow {[lsort -unique [concat $flow_top $flow_clock_top]]}, pins {[lsort -unique $pin_layers]}), supply to $supply_layer (pins {$supply_pin_layers}, wires to M$highest), wrong: [lrange $wrong 0 3]"
}

# Driver of a net, through buffers and inverters and clock gates back to a
# port or to the pin of another cell
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list pin $driver]
    }
  }
  error "net trace does not end"
}

# A flop by its pins, so that no Liberty is needed: a clock pin and a data
# output, and no clock gate or macro
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"
    && ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")
    && ![string match ICG* [$master getName]]}]
}

proc clock_port {flop} {
  set source [net_source [[$flop findITerm CLK] getNet]]
  return [expr {[lindex $source 0] eq "port" ? [lindex $source 1] : "none"}]
}

proc is_first_sync_stage {flop} {
  set source [net_source [[$flop findITerm D] getNet]]
  lassign $source kind item
  if {$kind eq "port"} {
    return [expr {$item in $::async_ports}]
  }
  if {$kind eq "pin" && [is_flop [$item getInst]]} {
    return [expr {[clock_port [$item getInst]] ne [clock_port $flop]}]
  }
  return 0
}

# Next scan load behind a net, searched through buffers and inverters: the
# SI pin of a flop, the scan input of a tile, or a scan output port
proc next_scan_load {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_flop $inst]} {
        return [list flop $inst]
      }
      if {[$master getName] eq $::tile_master && [string match scan_in* $pin]} {
        return [list tile $inst $pin]
      }
      if {![$iterm isInputSignal] || [$master isBlock] || [is_flop $inst]} {
        continue
      }
      set inputs 0
      set outputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          incr inputs
        } elseif {[$candidate isOutputSignal]} {
          lappend outputs $candidate
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1} {
        lappend queue [[lindex $outputs 0] getNet]
      }
    }
  }
  return {}
}

# Follow a chain from a scan input port to a scan output port
proc follow_chain {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set flops {}
  set seen [dict create]
  set net [$bterm getNet]
  while 1 {
    set next [next_scan_load $net]
    switch [lindex $next 0] {
      port {
        return [list $flops [lindex $next 1] ""]
      }
      flop {
        set flop [lindex $next 1]
        if {[dict exists $seen $flop]} {
          return [list $flops {} "loop at [$flop getName]"]
        }
        dict set seen $flop 1
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
      }
      tile {
        lassign $next kind tile pin
        regexp {\[(\d+)\]} $pin -> bit
        set out [$tile findITerm "scan_out\[$bit\]"]
        if {$out eq "NULL" || [dict exists $seen $tile$bit]} {
          return [list $flops {} "no way through [$tile getName]"]
        }
        dict set seen $tile$bit 1
        lappend flops [list tile [$tile getName] $bit]
        set net [$out getNet]
      }
      default {
        return [list $flops {} "open after [llength $flops] flops"]
      }
    }
  }
}

# Follow the scan chains
check scan_chains {
  set all_flops {}
  set spare_flops {}
  foreach inst $cells {
    if {![is_flop $inst]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spare_flops $inst
    } else {
      lappend all_flops $inst
    }
  }
  set on_chain [dict create]
  set wrong {}
  set text {}
  if {$level eq "tile"} {
    set expected {}
    for {set index 0} {$index < $chains_per_tile} {incr index} {
      lappend expected $index dsp_clk
    }
  } else {
    set expected $top_scan_chains
    if {[llength $tiles] != $tiles_expected} {
      lappend wrong "found [llength $tiles] tiles, expected $tiles_expected"
    }
    foreach span [tile_spans] {
      lassign $span j west east tile
      for {set bit 0} {$bit < $chains_per_tile} {incr bit} {
        set index [expr {$chains_per_tile * $j + $bit}]
        lassign [follow_chain "scan_in\[$index\]"] flops out problem
        if {$problem ne "" || $out ne "scan_out\[$index\]" || [llength $flops] != 1
            || [lindex $flops 0] ne [list tile [$tile getName] $bit]} {
          lappend wrong "scan_in\[$index\] does not pass through [$tile getName] scan_in\[$bit\] to scan_out\[$index\] $problem"
        }
      }
    }
    lappend text "[expr {$chains_per_tile * [llength $tiles]}] tile chains wired through"
  }
  foreach {index clock} $expected {
    lassign [follow_chain "scan_in\[$index\]"] flops out problem
    if {$problem ne ""} {
      lappend wrong "chain $index: $problem"
    } elseif {$out ne "scan_out\[$index\]"} {
      lappend wrong "chain $index ends at $out"
    }
    set clocks {}
    foreach flop $flops {
      if {[llength $flop] > 1} {
        lappend wrong "chain $index passes through a tile"
        continue
      }
      dict incr on_chain $flop
      lappend clocks [clock_port $flop]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $flops] > 0 && $clocks ne [list $clock]} {
      lappend wrong "chain $index clocks {$clocks}, expected $clock"
    }
    if {[llength $flops] > 0 && [is_first_sync_stage [lindex $flops end]]} {
      lappend wrong "chain $index ends on synchroniser first stage [[lindex $flops end] getName]"
    }
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
    lappend text "chain $index: [llength $flops] flops on {$clocks}, last $last"
  }
  set missing 0
  set twice 0
  foreach flop $all_flops {
    if {![dict exists $on_chain $flop]} {
      incr missing
    } elseif {[dict get $on_chain $flop] > 1} {
      incr twice
    }
  }
  if {$missing > 0 || $twice > 0} {
    lappend wrong "$missing of [llength $all_flops] flops on no chain, $twice on two"
  }
  if {[llength $all_flops] == 0} {
    lappend wrong "no flops"
  }
  if {[llength $spare_flops] > 0} {
    set chained [llength [lmap flop $spare_flops {expr {[dict exists $on_chain $flop] ? 1 : [continue]}}]]
    lappend text "[llength $spare_flops] spare flops left out"
    if {$chained > 0} {
      lappend wrong "$chained spare flops on a chain"
    }
  }
  report scan_chains [expr {[llength $wrong] == 0}] "[join $text {; }]; wrong: [lrange $wrong 0 3]"
}

puts "$checks checks, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
