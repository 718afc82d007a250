# Cell mix, utilization and channels of one level

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $::project_root flow common platform.tcl]

set level [setting LAYOUT_LEVEL]
if {$level ni {tile top}} {
  stop "LAYOUT_LEVEL must be tile or top, not $level"
}
set def_file [input_file LAYOUT_DEF]
set synth_file [input_file SYNTH_NETLIST]
set out_file [setting FIGURES_OUT]
file mkdir [file dirname $out_file]

# Read the layout
progress "reading $def_file"
read_physical_views
foreach master $::ram_masters {
  read_lef $::platform_dir/lef/$master.lef
}
if {$level eq "top"} {
  read_lef [input_file TILE_LEF]
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc box_area {box} {
  return [expr {[um [$box getDX]] * [um [$box getDY]]}]
}

# Sort the instances
# Hold cells are the hold repair's own (named hold*) and every delay cell,
# because repair also turns port buffers into delay cells. Spare cells
# (named spare_*) are counted apart, so that cells, flavors and hold cells
# are the function's alone.
set figures [dict create cells 0 cell_area 0.0 L 0 R 0 SL 0 hold_cells 0 hold_area 0.0 taps 0 ram_area 0.0 tile_area 0.0 \
  spare_cells 0 spare_area 0.0 spare_L 0 spare_R 0 spare_SL 0]
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "assens_tile"} {
    lappend tiles $inst
    dict set figures tile_area [expr {[dict get $figures tile_area] + [box_area [$inst getBBox]]}]
  } elseif {$name in $::ram_masters} {
    lappend rams $inst
    dict set figures ram_area [expr {[dict get $figures ram_area] + [box_area [$inst getBBox]]}]
  } elseif {[string match TAPCELL* $name]} {
    dict incr figures taps
  } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor] && [string match spare_* [$inst getName]]} {
    dict incr figures spare_cells
    dict incr figures spare_$flavor
    dict set figures spare_area [expr {[dict get $figures spare_area] + [box_area [$inst getBBox]]}]
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    set area [box_area [$inst getBBox]]
    dict incr figures cells
    dict incr figures $flavor
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[string match hold* [$inst getName]] || [string match HB* $name]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  } else {
    stop "[$inst getName] is a $name, which is neither a cell, an SRAM nor a tile"
  }
}
if {[dict get $figures cells] == 0} {
  stop "no standard cells in $def_file"
}

# Measure die and core
set die [$block getDieArea]
set core [$block getCoreArea]
dict set figures die_width [um [$die dx]]
dict set figures die_height [um [$die dy]]
dict set figures core_area [expr {[um [$core dx]] * [um [$core dy]]}]
dict set figures tile_count [llength $tiles]
dict set figures ram_count [llength $rams]

# Add up the synthesized cells for the starting utilization
set stream [open $synth_file]
set start_area 0.0
set start_cells 0
set library_cells [dict create]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S} $line -> name]} {
    continue
  }
  if {![dict exists $library_cells $name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      close $stream
      stop "$synth_file uses $name, which no LEF has"
    }
    dict set library_cells $name [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set start_area [expr {$start_area + [dict get $library_cells $name]}]
  incr start_cells
}
close $stream
if {$start_cells == 0} {
  stop "no cells found in $synth_file"
}
dict set figures start_cells $start_cells
dict set figures start_area $start_area

# Measure the top's channels
# South and the two ends lie between the tile row and the die edge, the band
# between the row and the SRAMs above it, and each SRAM's pin channel on the
# side its signal pins face.
if {$level eq "top"} {
  if {[llength $tiles] != 8} {
    stop "found [llength $tiles] tiles, expected 8"
  }
  set row [lsort -integer -index 0 [lmap tile $tiles {list [[$tile getBBox] xMin] $tile}]]
  set first [[lindex $row 0 1] getBBox]
  set last [[lindex $row end 1] getBBox]
  dict set figures channel_south [um [expr {[$first yMin] - [$die yMin]}]]
  dict set figures channel_west_end [um [expr {[$first xMin] - [$die xMin]}]]
  dict set figures channel_east_end [um [expr {[$die xMax] - [$last xMax]}]]
  set gaps 0.0
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west_box [[lindex $row [expr {$index - 1}] 1] getBBox]
    set east_box [[lindex $row $index 1] getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    set gaps [expr {max($gaps, abs([um $gap]))}]
  }
  dict set figures tile_gap $gaps
  set row_top [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
  set band {}
  foreach ram $rams {
    lappend band [um [expr {[[$ram getBBox] yMin] - $row_top}]]
  }
  dict set figures channel_band [tcl::mathfunc::min {*}$band]

  set macros [concat $tiles $rams]
  set widest 0.0
  set narrowest 1e9
  foreach ram $rams {
    set master [$ram getMaster]
    set west 0
    set east 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$mterm getBBox]
      if {[$box xMin] <= 0} {
        incr west
      } elseif {[$box xMax] >= [$master getWidth]} {
        incr east
      }
    }
    if {($west > 0) == ($east > 0)} {
      stop "[$ram getName] has pins on both or neither of its upright edges"
    }
    set side [expr {$west > 0 ? "west" : "east"}]
    if {[$ram getOrient] in {MY R180}} {
      set side [dict get {west east east west} $side]
    } elseif {[$ram getOrient] ni {R0 MX}} {
      stop "[$ram getName] is turned ([$ram getOrient])"
    }
    set box [$ram getBBox]
    set gap [expr {$side eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $ram || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
      if {$distance >= 0 && $distance < $gap} {
        set gap $distance
      }
    }
    set widest [expr {max($widest, [um $gap])}]
    set narrowest [expr {min($narrowest, [um $gap])}]
  }
  dict set figures pin_channel_widest $widest
  dict set figures pin_channel_narrowest $narrowest
}

set stream [open $out_file w]
dict for {key value} $figures {
  puts $stream "$key\t$value"
}
close $stream
progress [format "%s: %d cells and %d spare cells (%.1f um2), %d SRAMs, %d tiles, figures in %s" $level [dict get $figures cells] \
  [dict get $figures spare_cells] [dict get $figures spare_area] [llength $rams] [llength $tiles] $out_file]
