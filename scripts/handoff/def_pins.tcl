# Outline and pins of a DEF

# Return a rectangle placed at a point with a DEF orientation
proc place_rectangle {rect x y orientation} {
  lassign $rect left bottom right top
  switch -- $orientation {
    N  {set corners [list $left $bottom $right $top]}
    S  {set corners [list [expr {-$right}] [expr {-$top}] [expr {-$left}] [expr {-$bottom}]]}
    W  {set corners [list [expr {-$top}] $left [expr {-$bottom}] $right]}
    E  {set corners [list $bottom [expr {-$right}] $top [expr {-$left}]]}
    FN {set corners [list [expr {-$right}] $bottom [expr {-$left}] $top]}
    FS {set corners [list $left [expr {-$top}] $right [expr {-$bottom}]]}
    default {
      stop "pin orientation $orientation is not handled"
    }
  }
  lassign $corners left bottom right top
  return [list [expr {$left + $x}] [expr {$bottom + $y}] [expr {$right + $x}] [expr {$top + $y}]]
}

# Return {outline signal_pins supply_pins} of a DEF in um. Each pin is a
# list of {layer left bottom right top}.
proc read_def_pins {def_file} {
  set units 0
  set outline {}
  set statements {}
  set in_pins 0
  set statement ""
  set stream [open $def_file]
  while {[gets $stream line] >= 0} {
    if {!$in_pins} {
      regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units
      if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set outline [list $x0 $y0 $x1 $y1]
      }
      if {[regexp {^\s*PINS\s+\d+} $line]} {
        set in_pins 1
      }
      continue
    }
    if {[regexp {^\s*END PINS} $line]} {
      break
    }
    append statement " $line"
    if {[string match {*;} [string trimright $line]]} {
      lappend statements $statement
      set statement ""
    }
  }
  close $stream
  if {$units == 0 || [llength $outline] != 4 || [llength $statements] == 0} {
    stop "cannot read the units, outline or pins of $def_file"
  }
  set outline [lmap value $outline {format %.3f [expr {double($value) / $units}]}]

  # Walk each pin: its name, use, and ports of shapes and a placement
  set signals [dict create]
  set supplies [dict create]
  foreach statement $statements {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
    set name [lindex $tokens 1]
    set supply [expr {"SPECIAL" in $tokens || [regexp {USE (POWER|GROUND)} $statement]}]
    set shapes {}
    set pending {}
    for {set index 2} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {$token eq "LAYER"} {
        set layer [lindex $tokens [incr index]]
        set first [lsearch -start $index $tokens (]
        lassign [lrange $tokens $first+1 $first+2] left bottom
        lassign [lrange $tokens $first+5 $first+6] right top
        lappend pending [list $layer $left $bottom $right $top]
        set index [expr {$first + 7}]
      } elseif {$token in {PLACED FIXED COVER}} {
        lassign [lrange $tokens $index+2 $index+3] x y
        set orientation [lindex $tokens $index+5]
        foreach shape $pending {
          set rect [place_rectangle [lrange $shape 1 4] $x $y $orientation]
          lappend shapes [list [lindex $shape 0] {*}[lmap value $rect {format %.3f [expr {double($value) / $units}]}]]
        }
        set pending {}
        set index [expr {$index + 5}]
      }
    }
    if {[llength $pending] > 0} {
      stop "pin $name of $def_file has shapes without a placement"
    }
    if {$supply} {
      dict lappend supplies $name {*}$shapes
    } else {
      dict lappend signals $name {*}$shapes
    }
  }
  return [list $outline $signals $supplies]
}
