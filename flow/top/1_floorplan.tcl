# Top floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

stage_banner "read netlist $netlist_file"
puts "tile views: $tile_lef [expr {$tile_lib eq "" ? "without timing" : "and $tile_lib"}]"
read_top_views
read_timing_views SS
read_macro_timing
read_verilog $netlist_file
link_design assens_tx
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF for $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Derive the outline from the tile and SRAM abstracts
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size fakeram_256x64] ram_width ram_height
set row_width [expr {$tile_count * $tile_width}]
set die_width [expr {$row_width + 2 * $end_channel}]
set tile_top [expr {$south_channel + $tile_height}]
set strip_height [expr {$die_step_y * ceil(($band_height + $ram_height) / $die_step_y - 1e-6)}]
set die_height [expr {$tile_top + $strip_height}]
set band_height [expr {$strip_height - $ram_height}]
foreach {name width} [list south $south_channel end $end_channel band $band_height pin $ram_channel] {
  if {$width > $max_channel} {
    error "the $name channel of $width um is wider than $max_channel um"
  }
}
puts [format "floorplan: tile %.3f x %.3f um, fakeram_256x64 %.3f x %.3f um (unturned)" \
  $tile_width $tile_height $ram_width $ram_height]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), south channel %.2f, end channels %.2f, band %.2f, SRAM row %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $south_channel $end_channel $band_height $ram_height]

# Estimate the top's utilization: own cells and SRAMs over the core less the tiles
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $tile_master} {
    continue
  } elseif {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set region_area [expr {$die_width * $die_height - $tile_count * $tile_width * $tile_height}]
puts [format "floorplan: own cells %.1f um2, SRAMs %.1f um2, core less tiles %.1f um2, utilization %.1f%%" \
  $cell_area $ram_area $region_area [expr {100.0 * ($cell_area + $ram_area) / $region_area}]]

stage_banner "rows and tracks"
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Abut the tiles along the south edge in generate order, all R0, so that
# ctx_out of each tile lands on ctx_in of its east neighbour
stage_banner "tiles"
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      error "tile [$inst getName] has no index in its name"
    }
    lappend tiles [list $index $inst]
  }
}
if {[llength $tiles] != $tile_count} {
  error "found [llength $tiles] tiles, expected $tile_count"
}
foreach item [lsort -integer -index 0 $tiles] {
  lassign $item index tile
  set x [expr {$end_channel + $index * $tile_width}]
  $tile setOrient R0
  $tile setLocation [expr {round($x * $dbu)}] [expr {round($south_channel * $dbu)}]
  $tile setPlacementStatus FIRM
  puts [format "  %-24s R0 at %8.3f %8.3f" [$tile getName] $x $south_channel]
}

# Sort the SRAMs into roles by master and name
set rams [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach {role spec} $ram_roles {
    lassign $spec role_master pattern
    if {$master_name eq $role_master && [regexp $pattern [$inst getName]]} {
      if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "SRAM [$inst getName] has no index in its name"
      }
      dict lappend rams $role [list $index $inst]
      break
    }
  }
}
foreach role [dict keys $rams] {
  set sorted {}
  foreach item [lsort -integer -index 0 [dict get $rams $role]] {
    lappend sorted [lindex $item 1]
  }
  dict set rams $role $sorted
}

# Place a strip of macros against the north edge, pins facing the
# channels. A macro after a channel starts on the site grid, and the next
# one abuts it. The bottom edge goes on the 0.048 um grid, or the M4 pins
# miss the tracks and the router finds no access to them.
set m4_pitch 0.048
proc place_strip {strip west_x} {
  set x $west_x
  set snap 1
  foreach entry $strip {
    if {$entry eq "channel"} {
      set x [expr {$x + $::ram_channel}]
      set snap 1
      continue
    }
    lassign $entry role index orient
    if {$orient ni {R0 R180 MX MY}} {
      error "$role $index: orientation $orient would turn the macro"
    }
    set inst [lindex [dict get $::rams $role] $index]
    set master [$inst getMaster]
    if {$snap} {
      set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
      set snap 0
    }
    set y [expr {$::m4_pitch * floor(($::die_height - [microns [$master getHeight]]) / $::m4_pitch + 1e-6)}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "  %-8s %d %-40s %-3s at %8.3f %8.3f" $role $index [$inst getName] $orient $x $y]
    set x [expr {$x + [microns [$master getWidth]]}]
  }
  return $x
}

stage_banner "SRAM strip"
foreach role {store error capture} count {2 4 5} {
  if {![dict exists $rams $role] || [llength [dict get $rams $role]] != $count} {
    error "expected $count $role SRAMs"
  }
}
set west_end [place_strip $west_strip $store_west_x]
set east_width 0.0
foreach entry $east_strip {
  if {$entry eq "channel"} {
    set east_width [expr {$east_width + $ram_channel}]
  } else {
    lassign $entry role index
    set east_width [expr {$east_width + [microns [[[lindex [dict get $rams $role] $index] getMaster] getWidth]]}]
  }
}
set east_start [expr {0.054 * floor(($die_width - $east_width) / 0.054)}]
place_strip $east_strip $east_start
puts [format "floorplan: west group ends at %.3f um, capture group starts at %.3f um, centre %.3f um" \
  $west_end $east_start [expr {$die_width / 2}]]
if {$west_end >= $die_width / 2 || $east_start <= $die_width / 2} {
  error "the strip leaves no room at mid-row"
}

write_db $build_dir/1_floorplan.odb
