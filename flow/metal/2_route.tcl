# Route the patch's nets with every other wire held

source [file join [file dirname [info script]] .. common platform.tcl]
set build_dir $::env(METAL_BUILD)
set tile_lef $::env(TILE_LEF)
set threads [expr {[info exists ::env(METAL_THREADS)] ? $::env(METAL_THREADS) : 8}]
set_thread_count $threads

read_physical_views
read_lef $::platform_dir/lef/fakeram_256x64.lef
read_lef $::platform_dir/lef/fakeram_32x46.lef
read_lef $tile_lef
read_def $build_dir/held.def
set block [ord::get_db_block]

# Let the router take the branches of released nets. Each keeps its
# released wiring as its own special wiring and gets a tap, a pin on the
# M2 or M3 piece of that wiring nearest to its new pins, to which the new
# pins are routed.
proc inst_middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set taps 0
foreach name $::env(METAL_BRANCHES) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    error "metal route: $name is not a released net with held wiring"
  }
  $net clearSpecial
  set points [lmap iterm [$net getITerms] {inst_middle [$iterm getInst]}]
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M2 M3}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [tcl::mathfunc::min {*}[lmap point $points {
        expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
      }]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$best eq ""} {
    error "metal route: $name has no released wiring on M2 or M3"
  }
  set bterm [odb::dbBTerm_create $net ${name}__tap]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}[lrange $best 1 end]
  $bpin setPlacementStatus FIRM
  incr taps
}
puts "metal route: $taps branches of released nets"

# Keep the new wires on M2 to M4, so that every layer from V4 up stays as
# released. On M2 and M3 alone, the wire from the first load stage to the
# adopt unit could not cross the bus band above the tiles.
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose

# The report keeps the violations of the held wiring against the released
# pins that this copy leaves off their branch nets, and the router cannot
# mend those. The rule check of the spliced layout is the one that counts.
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $build_dir/reports/metal_route_drc.rpt -verbose 1

write_def $build_dir/held_routed.def
