# Tile clock tree on its own

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $::project_root flow common platform.tcl]

set corner [setting TIMING_CORNER SS]
set out_dir [setting TIMING_OUT]
file mkdir $out_dir
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# Time the tile as its own flow does, clock port driven
progress "reading the tile at $corner"
read_timing_views $corner
read_verilog [input_file TILE_NETLIST]
link_design assens_tile
read_spef [input_file TILE_SPEF]
set ::clock_tree_built 1
read_sdc [input_file TILE_SDC]
set_propagated_clock [all_clocks]

# Measure every flop from the clock port
# The port's own arrival is the clock edge, so a flop's arrival is its
# insertion. The midpoint of the early and late edge stands for it.
set times {}
foreach pin [all_registers -rise_clock [get_clocks dsp_clk] -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set early [timed [get_property $pin arrival_min_rise]]
  set late [timed [get_property $pin arrival_max_rise]]
  if {$early eq "-" || $late eq "-"} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  lappend times [expr {($early + $late) / 2.0}]
}
if {[llength $times] == 0} {
  stop "dsp_clk reaches no flop"
}
set edge [timed [get_property [sta::get_port_pin [get_ports dsp_clk]] arrival_max_rise]]
if {$edge eq "-"} {
  stop "no clock edge at the dsp_clk port"
}
set times [lmap time $times {expr {$time - $edge}}]
set first [tcl::mathfunc::min {*}$times]
set last [tcl::mathfunc::max {*}$times]
set row [list tile [llength $times] [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
  [format %.2f $first] [format %.2f $last] [format %.2f [expr {$last - $first}]] [format %.2f $edge]]
write_table $out_dir/clock.tsv {tree flops mean first last skew reference} [list $row]
progress [format "clock %-20s at %s flops %6d  mean %7.1f  first %7.1f  last %7.1f  skew %6.1f  (%s) ps" \
  [lindex $row 0] $corner {*}[lrange $row 1 end]]
