# Metal-only patch on the released routed top

source [file join [file dirname [info script]] .. top settings.tcl]
source [setting_from_env METAL_PATCH [file join $project_root flow metal patch.tcl]]
set_thread_count 4
set report_dir $build_dir/reports
file mkdir $report_dir
set start_db [setting_from_env METAL_START $project_root/build/top-1100/15_finish.odb]

read_db $start_db
set block [ord::get_db_block]

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Check that every listed spare is unused: inputs on its tie net, outputs open
set spares {}
foreach {name pins} $metal_patch {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(spare_\d+_\d+)_\d+$} $name -> cluster]} {
    error "metal patch: $name is not a spare cell"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {[$mterm getIoType] eq "INPUT" ? "${cluster}_tie_net" : "NULL"}]
    set found [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
    if {$found ne $expected} {
      error "metal patch: $name/[$mterm getName] is on $found, not $expected"
    }
  }
  lappend spares $name
}

# Record the pins of every net before the patch
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [pin_names $net]
  }
}

# Rewire the spares and move the released pins
proc connect_pin {block inst pin net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set iterm [find_iterm $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The tie nets of the clusters in use are dont-touch as well, so their mark
# is lifted for the rewiring and set again after it
set tie_nets [lsort -unique [lmap {name pins} $metal_patch {
  regsub {_\d+$} $name {_tie_net}
}]]
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach {name pins} $metal_patch {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    connect_pin $block $inst $pin $net_name
  }
}
foreach {name pins} $metal_moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal patch: no instance $name"
  }
  foreach {pin net_name} $pins {
    connect_pin $block $inst $pin $net_name
  }
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "metal patch: [llength $spares] spare cells used in [llength $tie_nets] clusters"

# Sort the changed nets. A released net that only gains pins keeps its wires
# and gets a branch; one that loses pins is routed again, as is a new net.
set stream [open $report_dir/metal_nets.txt w]
puts $stream [format "%-28s %-8s %s" net kind "pins added / removed"]
set counts [dict create new 0 branch 0 reroute 0]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set now [pin_names $net]
  if {![dict exists $before $name]} {
    set kind new
    set added $now
    set removed {}
  } else {
    set was [dict get $before $name]
    if {$was eq $now} {
      continue
    }
    set added [lmap pin $now {expr {$pin in $was ? [continue] : $pin}}]
    set removed [lmap pin $was {expr {$pin in $now ? [continue] : $pin}}]
    set kind [expr {[llength $removed] == 0 ? "branch" : "reroute"}]
  }
  dict incr counts $kind
  puts $stream [format "%-28s %-8s +%s -%s" $name $kind [join $added ,] [join $removed ,]]
  if {$kind eq "reroute" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $stream
dict for {kind count} $counts {
  puts "metal nets: $count $kind"
}

# Keep the spare map with the cells in use
set stream [open $report_dir/metal_cells.txt w]
foreach {name pins} $metal_patch {
  set inst [$block findInst $name]
  puts $stream [format "%-14s %-22s %s" $name [[$inst getMaster] getName] $pins]
}
close $stream

write_db $build_dir/1_patch.odb
write_def $build_dir/1_patch.def
