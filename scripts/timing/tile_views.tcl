# Tile port slacks from the layout or from its timing view

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $::project_root flow common platform.tcl]

set corner [setting TIMING_CORNER]
set side [setting VIEW_SIDE]
if {$side ni {layout model}} {
  stop "VIEW_SIDE must be layout or model, not $side"
}
set sdc_file [input_file TILE_SDC]
set netlist_file [input_file TILE_NETLIST]
set out_dir [setting TIMING_OUT]
file mkdir $out_dir
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# Leave the clock undriven and count budgets from the clock port
# The views were written so, and a view has no registers to take a mean
# arrival from, so both sides use the port's edge.
set ::block_views 1
set ::clock_tree_built 0
progress "reading the tile's $side at $corner"
read_timing_views $corner

if {$side eq "layout"} {
  read_verilog $netlist_file
  link_design assens_tile
  read_spef [input_file TILE_SPEF]
} else {
  # Wrap the view in a module with the tile's own ports
  read_liberty [input_file TILE_LIB]
  set wrapper_file $out_dir/wrapper.v
  write_wrapper $netlist_file assens_tile assens_tile_view $wrapper_file
  read_verilog $wrapper_file
  link_design assens_tile_view
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Take setup and hold slack at every port but the clock, rise and fall apart
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "dsp_clk"} {
    lappend rows [list $name {*}[pin_slacks $port]]
  }
}
write_table $out_dir/ports.tsv {port setup_rise setup_fall hold_rise hold_fall} [lsort -index 0 $rows]
progress "wrote [llength $rows] port slacks of the tile $side at $corner to $out_dir/ports.tsv"
