# Resolved constraints for the hand-off

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $::project_root flow common platform.tcl]

set level [setting HANDOFF_LEVEL]
if {$level ni {tile top}} {
  stop "HANDOFF_LEVEL must be tile or top, not $level"
}
set corner [setting TIMING_CORNER]
set sdc_file [input_file MODE_SDC]
set boundary_file [setting SDC_OUT]
set inner_file [setting INNER_SDC_OUT -]
file mkdir [file dirname $boundary_file]
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# Read the layout flat at one corner, as sign-off times it
progress "reading the $level at $corner"
read_timing_views $corner
if {$level eq "top"} {
  foreach master $::ram_masters {
    read_liberty $::platform_dir/lib/NLDM/$master.lib
  }
}
read_verilog [input_file TILE_NETLIST]
if {$level eq "top"} {
  read_verilog [input_file TOP_NETLIST]
  link_design assens_tx
  read_spef [input_file TOP_SPEF]
  set tile_spef [input_file TILE_SPEF]
  set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == assens_tile" *] {get_full_name $cell}]]
  if {[llength $copies] == 0} {
    stop "no tile copy in the top netlist"
  }
  foreach copy $copies {
    read_spef -path $copy $tile_spef
  }
  progress "linked assens_tx with [llength $copies] tile copies"
} else {
  link_design assens_tile
  read_spef [input_file TILE_SPEF]
}

# Read the constraints after the tree, so that port budgets take their
# reference pin from the mean-arrival procedures
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set raw_file [file rootname $boundary_file].raw.sdc
write_sdc -no_timestamp -digits 4 $raw_file
progress "constraints written as read to $raw_file"

# Return the shift that a reference pin gives one port delay line, and the
# arrival it comes from
# The timer takes the reference pin's late arrival for a -max delay and its
# early arrival for a -min delay, for outputs as for inputs. An output's
# required time moves with the edge, so its delay takes the arrival with the
# opposite sign.
proc reference_shift {command side pin_name edge} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    stop "reference pin $pin_name not found"
  }
  set late [expr {$side eq "max"}]
  set arrival [get_property $pin [expr {$late ? "arrival_max_$edge" : "arrival_min_$edge"}]]
  if {[timed $arrival] eq "-"} {
    stop "no clock arrival at $pin_name"
  }
  return [list [expr {$command eq "set_input_delay" ? $arrival : -$arrival}] [expr {$late ? "late" : "early"}] $arrival]
}

# Resolve each reference pin into the delay, and keep the arrivals
set lines {}
set arrivals [dict create]
# Commands that run over several lines are joined first
set stream [open $raw_file]
set raw_lines [split [string map [list "\\\n" " "] [read $stream]] \n]
close $stream
foreach line $raw_lines {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {[regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line \
      -> command value before pin_name after]} {
    set options "$before$after"
    if {![regexp -- {-clock \[get_clocks \{(\S+)\}\]} $options -> clock_name]} {
      stop "no clock in '$line'"
    }
    set sides [lmap side {min max} {expr {[regexp -- "-$side\\M" $options] ? $side : [continue]}}]
    if {[llength $sides] == 0} {
      set sides {min max}
    }
    set edge [expr {[regexp -- {-clock_fall\M} $options] ? "fall" : "rise"}]
    foreach side $sides {
      lassign [reference_shift $command $side $pin_name $edge] shift timing arrival
      set side_options [expr {[llength $sides] == 2 ? "-$side $options" : $options}]
      lappend lines "$command [format %.2f [expr {$value + $shift}]] $side_options"
      dict set arrivals $clock_name $pin_name $timing [format %.2f $arrival]
    }
    continue
  }
  if {[string first -reference_pin $line] >= 0} {
    stop "cannot resolve '$line'"
  }
  lappend lines $line
}

# Join lines that differ only in their last port
set groups [dict create]
set inner {}
foreach line $lines {
  if {[regexp {^\s*(#.*)?$} $line] || $line eq "current_design assens_tile" || $line eq "current_design assens_tx"} {
    continue
  }
  if {[regexp {get_(pins|cells|nets|lib_cells|lib_pins)\M} $line]} {
    lappend inner $line
    continue
  }
  if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> head port] && [string first get_ports $head] < 0} {
    dict lappend groups $head $port
  } else {
    dict set groups $line {}
  }
}
if {[llength $inner] > 0 && $inner_file eq "-"} {
  stop "[llength $inner] lines name inner objects, such as '[lindex $inner 0]', and INNER_SDC_OUT is not set"
}

set stream [open $boundary_file w]
puts $stream "# [file rootname [file tail $sdc_file]] at $corner, resolved for the hand-off"
dict for {clock_name pins} $arrivals {
  dict for {pin_name sides} $pins {
    set figures [lmap timing {early late} {
      expr {[dict exists $sides $timing] ? "[dict get $sides $timing] ps $timing" : [continue]}
    }]
    puts $stream "# $clock_name port budgets count from $pin_name, [join $figures {, }]"
  }
}
puts $stream ""
dict for {head ports} $groups {
  if {[llength $ports] == 0} {
    puts $stream $head
  } else {
    puts $stream "$head \[get_ports {[join $ports]}\]"
  }
}
close $stream
progress "wrote [dict size $groups] commands to $boundary_file"

if {$inner_file ne "-"} {
  set stream [open $inner_file w]
  puts $stream "# [file rootname [file tail $sdc_file]], exceptions and derates on objects inside the block"
  puts $stream [join $inner \n]
  close $stream
  progress "wrote [llength $inner] commands to $inner_file"
}
file delete $raw_file

# Take the layout's port slacks for the view check
if {[setting PORTS_OUT -] ne "-"} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set count [write_port_slacks [setting PORTS_OUT] $clock_ports]
  progress "wrote $count port slacks of the $level layout at $corner to [setting PORTS_OUT]"
}
