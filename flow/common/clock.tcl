# Clock tree queries

# Return the clock pins of the registers that take ctx_in and drive ctx_out
proc relay_clock_pins {} {
  set registers {}
  foreach pin [get_fanout -from [get_ports {ctx_in[*]}] -endpoints_only] {
    lappend registers [get_full_name [$pin instance]]
  }
  foreach pin [get_fanin -to [get_ports {ctx_out[*]}] -startpoints_only] {
    if {![$pin is_top_level_port]} {
      lappend registers [get_full_name [$pin instance]]
    }
  }
  set pins {}
  foreach register [lsort -unique $registers] {
    lappend pins [get_pins -of_objects [get_cells $register] -filter "lib_pin_name == CLK"]
  }
  return $pins
}

# Return {pin arrival} of every rising-edge register clock pin, midway
# between the early and late arrival of the rising edge
proc register_clock_arrivals {clock_name} {
  set head "($clock_name ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# Report the spread of the relay registers, whose arrivals are taken from
# those of all registers
proc report_relay_spread {arrivals pins} {
  set relay_arrivals {}
  foreach pin $pins {
    set name [get_full_name $pin]
    dict set relay_arrivals $name [dict get $arrivals $name]
  }
  report_arrival_spread relay $relay_arrivals
}

# Print count, mean, earliest, latest and spread of a set of arrivals
proc report_arrival_spread {label arrivals} {
  set times [dict values $arrivals]
  if {[llength $times] == 0} {
    puts "clock $label: no registers"
    return
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock %-8s registers %5d  mean %6.1f  earliest %6.1f  latest %6.1f  spread %5.1f ps" \
    $label [llength $times] $mean $earliest $latest [expr {$latest - $earliest}]]
  return $mean
}
