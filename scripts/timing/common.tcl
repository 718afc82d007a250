# Shared timing procedures

set ::timing_dir [file dirname [file normalize [info script]]]
set ::project_root [file normalize [file join $::timing_dir .. ..]]
set ::ram_masters {fakeram_256x64 fakeram_32x46}

proc stop {message} {
  puts "FAIL $message"
  exit 2
}

# Return a setting from the environment, or its default
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

# Return a file named by the environment, which must exist
proc input_file {name {default ""}} {
  set path [setting $name $default]
  if {![file readable $path]} {
    stop "$name: cannot read $path"
  }
  return $path
}

proc progress {text} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $text"
  flush stdout
}

# A slack or time that is untimed, infinite or not a number reads as a dash
proc timed {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.2f $value]
}

# Setup and hold slack of a pin, rise and fall apart
proc pin_slacks {pin} {
  lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    timed [get_property $pin $property]
  }
}

# Elementwise least of two slack lists, with a dash losing to any number
proc least_slacks {first second} {
  lmap a $first b $second {
    if {$a eq "-"} {
      set b
    } elseif {$b eq "-"} {
      set a
    } else {
      expr {min($a, $b)}
    }
  }
}

proc write_table {file_name header rows} {
  set stream [open $file_name w]
  puts $stream [join $header \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}

# Read a table into a dict keyed by its first column
proc read_table {file_name} {
  if {![file readable $file_name]} {
    stop "cannot read $file_name"
  }
  set stream [open $file_name]
  gets $stream header
  set rows [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength [split $header \t]]} {
      close $stream
      stop "$file_name: cannot parse '$line'"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  return $rows
}

# Print the verdict line and leave with its status
proc verdict {name failures} {
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "  $failure"
    }
    puts "FAIL $name"
    exit 1
  }
  puts "PASS $name"
  exit 0
}

# Return {worst_difference worst_key compared misses one_sided} of two
# slack tables, the second less the first, and print the first misses
proc compare_tables {label reference other limit} {
  set worst 0.0
  set worst_key -
  set compared 0
  set misses 0
  set one_sided 0
  set columns {setup_rise setup_fall hold_rise hold_fall}
  dict for {key reference_row} $reference {
    if {![dict exists $other $key]} {
      incr one_sided
      puts "  $label $key: missing from one table"
      continue
    }
    foreach column $columns first $reference_row second [dict get $other $key] {
      if {$first eq "-" || $second eq "-"} {
        if {$first ne $second} {
          incr one_sided
          if {$one_sided <= 10} {
            puts "  $label $key $column: timed on one side only ($first, $second)"
          }
        }
        continue
      }
      incr compared
      set difference [expr {$second - $first}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_key "$key $column"
      }
      if {abs($difference) > $limit} {
        incr misses
        if {$misses <= 10} {
          puts [format "  %s %s %s: %.1f against %.1f ps" $label $key $column $second $first]
        }
      }
    }
  }
  return [list $worst $worst_key $compared $misses $one_sided]
}

# Read a two-column table of figures into a dict
proc read_figures {file_name keys} {
  if {![file readable $file_name]} {
    stop "cannot read $file_name"
  }
  set figures [dict create]
  set stream [open $file_name]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      close $stream
      stop "$file_name: cannot parse '$line'"
    }
    dict set figures {*}$fields
  }
  close $stream
  foreach key $keys {
    if {![dict exists $figures $key]} {
      stop "$file_name has no $key"
    }
  }
  return $figures
}

# Write a netlist that wraps one instance of a cell in a module with the
# cell's own ports, read from the cell's module in a netlist, and return
# the port names
proc write_wrapper {netlist_file cell_name wrapper_name wrapper_file} {
  set names {}
  set declarations {}
  set inside 0
  set stream [open $netlist_file]
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [regexp "^\\s*module\\s+$cell_name\\M" $line]
      continue
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    }
    if {[string match *endmodule* $line]} {
      break
    }
  }
  close $stream
  if {[llength $names] == 0} {
    stop "no ports of $cell_name found in $netlist_file"
  }
  set stream [open $wrapper_file w]
  puts $stream "module $wrapper_name ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $cell_name block ("
  puts $stream [join [lmap name $names {string cat "    ." $name ( $name )}] ",\n"]
  puts $stream "  );"
  puts $stream "endmodule"
  close $stream
  return $names
}

# Take setup and hold slack at every port but the clocks, rise and fall
# apart, with pessimism removal off as in the flat block's port slacks
proc write_port_slacks {file_name clock_ports} {
  sta::set_crpr_enabled 0
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      lappend rows [list $name {*}[pin_slacks $port]]
    }
  }
  sta::set_crpr_enabled 1
  write_table $file_name {port setup_rise setup_fall hold_rise hold_fall} [lsort -index 0 $rows]
  return [llength $rows]
}
