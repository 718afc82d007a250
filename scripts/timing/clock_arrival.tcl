# Block clock arrival at one corner

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $::project_root flow common platform.tcl]

set corner [setting TIMING_CORNER]
set out_dir [setting TIMING_OUT]
file mkdir $out_dir
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# Read the block flat
progress "reading views at $corner"
read_timing_views $corner
foreach master $::ram_masters {
  read_liberty $::platform_dir/lib/NLDM/$master.lib
}
read_verilog [input_file TILE_NETLIST]
read_verilog [input_file TOP_NETLIST]
link_design assens_tx

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "assens_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] != 8} {
  stop "found [llength $tiles] tile copies, expected 8"
}

# Annotate the top and every tile copy
read_spef [input_file TOP_SPEF]
set tile_spef [input_file TILE_SPEF]
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "cannot parse the parasitic annotation report"
}
progress "parasitics read, $unannotated drivers unannotated"

set ::clock_tree_built 1
read_sdc [input_file BLOCK_SDC]
set_propagated_clock [all_clocks]

# Find the registers at the data ports
# These launch the DAC and error-ready outputs and take the stream and
# error inputs, so the lanes outside balance against them.
set port_registers [dict create]
set input_ports [get_ports {stream_upper[*] stream_lower[*] err_data[*] err_valid}]
set output_ports [get_ports {dac_i[*] dac_q[*] err_ready}]
foreach pin [get_fanout -from $input_ports -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to $output_ports -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
progress "[dict size $port_registers] registers at the data ports"

# Take each flop's arrival from the block pin
# The midpoint of the early and late edge stands for a flop's arrival,
# which takes the 5% derate out. SRAMs and clock gates are left out.
set groups {block top tiles ports}
foreach group $groups {
  dict set times $group {}
}
set untimed 0
set earliest_early 1e9
set latest_late -1e9
foreach pin [all_registers -rise_clock [get_clocks dsp_clk] -edge_triggered -clock_pins] {
  set instance [$pin instance]
  set ref [get_property $instance ref_name]
  if {$ref in $::ram_masters || [string match ICG* $ref]} {
    continue
  }
  set early [timed [get_property $pin arrival_min_rise]]
  set late [timed [get_property $pin arrival_max_rise]]
  if {$early eq "-" || $late eq "-"} {
    incr untimed
    continue
  }
  set earliest_early [expr {min($earliest_early, $early)}]
  set latest_late [expr {max($latest_late, $late)}]
  set middle [expr {($early + $late) / 2.0}]
  set name [get_full_name $instance]
  dict lappend times block $middle
  dict lappend times [expr {[string match gen_tile* $name] ? "tiles" : "top"}] $middle
  if {[dict exists $port_registers $name]} {
    dict lappend times ports $middle
  }
}

# Write one row a group
set rows {}
foreach group $groups {
  set values [dict get $times $group]
  if {[llength $values] == 0} {
    stop "dsp_clk reaches no flop in the group $group"
  }
  set row [list $group [llength $values] \
    [format %.2f [tcl::mathfunc::min {*}$values]] \
    [format %.2f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
    [format %.2f [tcl::mathfunc::max {*}$values]]]
  lappend rows $row
  progress [format "%s %-6s %6d flops, earliest %7.1f, mean %7.1f, latest %7.1f ps" $corner {*}$row]
}
write_table $out_dir/arrival.tsv {group flops earliest mean latest} $rows

# Record the budgets' reference and the edges without the midpoint
set reference [mean_clock_arrival dsp_clk]
set stream [open $out_dir/summary.tsv w]
puts $stream "untimed_flops\t$untimed"
puts $stream "earliest_early_edge\t[format %.2f $earliest_early]"
puts $stream "latest_late_edge\t[format %.2f $latest_late]"
puts $stream "budget_reference\t[format %.2f $reference]"
close $stream
progress [format "%s early edge from %.1f ps, late edge to %.1f ps, budgets count from %.1f ps, %d flops untimed" \
  $corner $earliest_early $latest_late $reference $untimed]
progress "clock arrival at $corner done, tables in $out_dir"
