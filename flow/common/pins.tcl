# Pin placement

# M5 runs north-south and M4 east-west, both on a 0.048 um pitch from 0.012 um.
set ::track_pitch 0.048
set ::track_offset 0.012

# Move a coordinate in um to the nearest track
proc on_track {value} {
  return [expr {$::track_offset + $::track_pitch * round(($value - $::track_offset) / $::track_pitch)}]
}

# Return the ports of each pattern in turn, each group in dictionary order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    if {[llength $group] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
