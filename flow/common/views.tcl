# Tile view wrapper

# Write a netlist that wraps the tile's timing view in a module with the
# tile's own ports, read from the tile's netlist, and return the port names
proc write_view_wrapper {netlist_file wrapper_file} {
  set names {}
  set declarations {}
  set stream [open $netlist_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    }
    if {[string match *endmodule* $line]} {
      break
    }
  }
  close $stream
  set stream [open $wrapper_file w]
  puts $stream "module assens_tile_view ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  assens_tile tile ("
  puts $stream [join [lmap name $names {string cat "    ." $name ( $name )}] ",\n"]
  puts $stream "  );"
  puts $stream "endmodule"
  close $stream
  return $names
}
