# Hand-off views read as the chip will

source [file join [file dirname [file normalize [info script]]] .. timing common.tcl]
source [file join $::project_root flow common platform.tcl]

set handoff_dir [setting HANDOFF_DIR]
set cell [setting HANDOFF_CELL]
set corner [setting TIMING_CORNER]
set mode [setting HANDOFF_MODE func]
set out_dir [setting TIMING_OUT]
set tolerance 0.0005
file mkdir $out_dir
set_thread_count 4
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "  $text"
}

proc view_file {suffix} {
  return [file join $::handoff_dir $::cell $::cell$suffix]
}

# Look for every view of the level
progress "views of $cell in $handoff_dir"
set suffixes {.lef .gds .v .spef}
foreach each_corner {SS TT FF} {
  lappend suffixes _$each_corner.lib .func.$each_corner.sdc .shift.$each_corner.sdc
}
if {$cell eq "assens_tx"} {
  lappend suffixes .func.inner.sdc .shift.inner.sdc
}
foreach suffix $suffixes {
  set path [view_file $suffix]
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty: $path"
  }
}
if {[llength $failures] > 0} {
  verdict "hand-off $cell" $failures
}

# Check the stream and parasitics headers
set stream [open [view_file .gds] rb]
binary scan [read $stream 4] H8 header
close $stream
if {$header ne "00060002"} {
  fail "[view_file .gds] does not start with a GDSII header"
}
set stream [open [view_file .spef]]
set spef_head [read $stream 4096]
close $stream
if {![string match {\*SPEF*} $spef_head] || ![regexp -line "^\\*DESIGN \"?$cell\"?\\s*$" $spef_head]} {
  fail "[view_file .spef] is no SPEF of $cell"
}

# Read the abstract and the timing view
read_physical_views
read_lef [view_file .lef]
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  stop "[view_file .lef] holds no block $cell"
}
read_timing_views $corner
read_liberty [view_file _$corner.lib]
if {[llength [get_lib_cells */$cell]] != 1} {
  stop "[view_file _$corner.lib] holds no cell $cell"
}

# Link one instance in a wrapper with the block's ports
set wrapper_file $out_dir/wrapper.v
set wrapper_ports [write_wrapper [view_file .v] $cell ${cell}_chip $wrapper_file]
read_verilog $wrapper_file
link_design ${cell}_chip
set block_pins [lsort [lmap pin [get_pins block/*] {string range [get_full_name $pin] 6 end}]]
progress "linked one $cell with [llength $block_pins] pins"

# Place it in a floorplan with a margin all round
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 10.8
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] -site $::site_name
set instance [$db_block findInst block]
$instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
progress [format "placed %s at (%.3f, %.3f) to (%.3f, %.3f) um" $cell {*}[lmap value \
  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]

# Take the abstract's pins as {layer left bottom right top} in um
set lef_pins [dict create]
set lef_supplies [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend shapes [list [[$geometry getTechLayer] getName] {*}[lmap value \
        [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] {format %.3f [expr {double($value) / $dbu}]}]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] $shapes
  } else {
    dict set lef_pins [$mterm getName] $shapes
  }
}

# The abstract, the timing view and the netlist name the same pins
set lef_names [lsort [dict keys $lef_pins]]
if {$lef_names ne $block_pins} {
  set only_lef [lmap name $lef_names {expr {$name in $block_pins ? [continue] : $name}}]
  set only_lib [lmap name $block_pins {expr {$name in $lef_names ? [continue] : $name}}]
  fail "pins of the abstract and the timing view differ: [llength $only_lef] only in the abstract ([lrange $only_lef 0 4]),\
    [llength $only_lib] only in the view ([lrange $only_lib 0 4])"
}

# Compare the abstract with the final layout, once a level
set def_file [setting HANDOFF_DEF -]
if {$def_file ne "-"} {
  source [file join [file dirname [file normalize [info script]]] def_pins.tcl]
  progress "comparing the abstract with $def_file"
  lassign [read_def_pins [input_file HANDOFF_DEF]] outline def_pins def_supplies
  set lef_outline [list 0.000 0.000 [format %.3f $width] [format %.3f $height]]
  if {$outline ne $lef_outline} {
    fail "outline of the abstract ($lef_outline) is not that of the layout ($outline)"
  }
  set def_names [lsort [dict keys $def_pins]]
  if {$def_names ne $lef_names} {
    fail "pin names differ: [llength $lef_names] in the abstract, [llength $def_names] in the layout"
  }
  set moved 0
  dict for {name shapes} $def_pins {
    if {![dict exists $lef_pins $name]} {
      continue
    }
    if {[lsort $shapes] ne [lsort [dict get $lef_pins $name]]} {
      incr moved
      if {$moved <= 5} {
        fail "pin $name lies at [dict get $lef_pins $name] in the abstract, at $shapes in the layout"
      }
    }
  }
  if {$moved > 5} {
    fail "[expr {$moved - 5}] more pins lie apart"
  }

  # Every signal pin meets the outline
  lassign $outline x0 y0 x1 y1
  set edges [dict create west 0 east 0 south 0 north 0]
  dict for {name shapes} $lef_pins {
    set sides {}
    foreach shape $shapes {
      lassign $shape layer left bottom right top
      foreach side {west east south north} hit [list [expr {abs($left - $x0) < $tolerance}] [expr {abs($right - $x1) < $tolerance}] \
          [expr {abs($bottom - $y0) < $tolerance}] [expr {abs($top - $y1) < $tolerance}]] {
        if {$hit && $side ni $sides} {
          lappend sides $side
        }
      }
    }
    if {[llength $sides] == 0} {
      fail "pin $name does not meet the outline"
    } else {
      dict incr edges [lindex $sides 0]
    }
  }
  puts "pins on the edges: [join [lmap {side count} $edges {string cat $side " " $count}] {, }]"

  # Supply shapes of the layout are pins of the abstract
  dict for {name shapes} $def_supplies {
    if {![dict exists $lef_supplies $name]} {
      fail "supply $name is no pin of the abstract"
      continue
    }
    set missing [lmap shape $shapes {expr {$shape in [dict get $lef_supplies $name] ? [continue] : $shape}}]
    if {[llength $missing] > 0} {
      fail "[llength $missing] shapes of $name are missing from the abstract, such as [lindex $missing 0]"
    }
    set layers [lsort -unique [lmap shape [dict get $lef_supplies $name] {lindex $shape 0}]]
    puts "supply $name: [llength [dict get $lef_supplies $name]] shapes on $layers"
  }
  puts [format "outline %.3f x %.3f um, %d signal pins match the layout" $width $height [expr {[llength $def_names] - $moved}]]
}

# Time the ports with the hand-off constraints
read_sdc [view_file .$mode.$corner.sdc]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set count [write_port_slacks $out_dir/ports.tsv $clock_ports]
set table [read_table $out_dir/ports.tsv]
set timed [dict create setup {} hold {}]
foreach column {0 1 2 3} check {setup setup hold hold} {
  set values [lmap row [dict values $table] {expr {[lindex $row $column] eq "-" ? [continue] : [lindex $row $column]}}]
  dict lappend timed $check {*}$values
}
# Take the worst slack from the paths, because a port held by case analysis
# has no path but shows its delay as a pin slack
foreach check {setup hold} side {max min} {
  set values [dict get $timed $check]
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $values] == 0 || [llength $paths] == 0} {
    fail "no port is timed for $check"
    continue
  }
  set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  puts [format "%s %s at %s: %d port arcs, worst path slack %.1f ps" $cell $check $corner [llength $values] $worst]
}
report_checks -path_delay max -group_path_count 1 -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $out_dir/hold.rpt
progress "port slacks of $count ports in $out_dir/ports.tsv"

verdict "hand-off $cell at $corner, $mode" $failures
