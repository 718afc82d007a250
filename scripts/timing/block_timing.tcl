# Block timing at one corner and mode

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $::project_root flow common platform.tcl]

set corner [setting TIMING_CORNER]
set view [setting BLOCK_VIEW flat]
if {$view ni {flat model}} {
  stop "BLOCK_VIEW must be flat or model, not $view"
}
set sdc_file [input_file BLOCK_SDC]
set top_netlist [input_file TOP_NETLIST]
set top_spef [input_file TOP_SPEF]
set out_dir [setting TIMING_OUT]
file mkdir $out_dir
# Pin the threads where the tool takes the command, else on its command line
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# Read cells, SRAMs and the tile
# The cell libraries go first because the first one sets the time unit, and
# the SRAM views are in ns.
progress "reading views at $corner for the $view block"
read_timing_views $corner
foreach master $::ram_masters {
  read_liberty $::platform_dir/lib/NLDM/$master.lib
}
if {$view eq "flat"} {
  read_verilog [input_file TILE_NETLIST]
} else {
  read_liberty [input_file TILE_LIB]
}
read_verilog $top_netlist
link_design assens_tx

# Find the tile copies in generate order
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "assens_tile"} {
    set name [get_full_name $cell]
    if {![regexp {^gen_tile\[(\d+)\]\.u_tile$} $name -> index]} {
      stop "tile copy with an unexpected name: $name"
    }
    lappend tiles [list $index $name $cell]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8} {
  stop "found [llength $tiles] tile copies, expected 8"
}
progress "linked assens_tx with [llength $tiles] tile copies"

# Annotate parasitics, each tile copy under its own path
read_spef $top_spef
if {$view eq "flat"} {
  set tile_spef [input_file TILE_SPEF]
  foreach tile $tiles {
    read_spef -path [lindex $tile 1] $tile_spef
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set stream [open $out_dir/annotation.txt w]
puts $stream $annotation
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "cannot parse the parasitic annotation report"
}
progress "parasitics read, $unannotated drivers unannotated (listed in $out_dir/annotation.txt)"

# Constrain after the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Report worst and total slack
set summary {}
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set summary ${check}_wns [timed $worst]
  dict set summary ${check}_tns [timed $total]
  progress [format "%s %s of the block at %s: WNS %s ps, TNS %s ps" $view $check $corner [timed $worst] [timed $total]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/hold.rpt

# Time the history hops path by path
# Hop j runs from tile j's ctx_out registers to tile j+1's ctx_in pins,
# whose nets must come straight from tile j. The wrap leaves tile 7's
# ctx_out and enters tile 0's ctx_in.
proc net_driver {pin} {
  set driver {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_driver]} {
      set driver [get_full_name $other]
    }
  }
  $pins finish
  return $driver
}

proc worst_path_slack {side pins} {
  set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    return -
  }
  return [timed [get_property [lindex $paths 0] slack]]
}

set hops {}
set ctx_width 260
set hop_report $out_dir/hops.rpt
file delete $hop_report
foreach hop {0 1 2 3 4 5 6 7 8} {
  set from_tile {}
  if {$hop < 7} {
    set label hop_$hop
    set from_tile [lindex $tiles $hop 1]/
    set cell [lindex $tiles [expr {$hop + 1}] 2]
    set pattern ctx_in*
  } elseif {$hop == 7} {
    set label wrap_in
    set cell [lindex $tiles 7 2]
    set pattern ctx_out*
  } else {
    set label wrap_out
    set cell [lindex $tiles 0 2]
    set pattern ctx_in*
  }
  set pins [get_pins -of_objects $cell -filter "lib_pin_name =~ $pattern"]
  if {[llength $pins] != $ctx_width} {
    stop "$label: found [llength $pins] ctx pins, expected $ctx_width"
  }
  set strangers -
  if {$from_tile ne {}} {
    set strangers 0
    foreach pin $pins {
      if {[string first $from_tile [net_driver $pin]] != 0} {
        incr strangers
      }
    }
  }
  set setup [worst_path_slack max $pins]
  set hold [worst_path_slack min $pins]
  report_checks -path_delay min -through $pins -format full_clock_expanded -digits 1 >> $hop_report
  lappend hops [list $label [llength $pins] $strangers $setup $hold]
  progress [format "%-8s of the block at %s: %d pins, %s not driven from the west tile, setup %s ps, hold %s ps" \
    $label $corner [llength $pins] $strangers $setup $hold]
}
write_table $out_dir/hops.tsv {hop pins strangers setup hold} $hops

# Take pin slacks without pessimism removal
# OpenSTA's pin slacks take a reconvergence credit that no single path has
# (17 ps too much on a tile's reset pin), while without it they equal the
# worst path through the pin. Both views are compared so.
sta::set_crpr_enabled 0

# Take port slacks
set rows {}
foreach port [get_ports *] {
  if {[get_full_name $port] in {dsp_clk apb_clk}} {
    continue
  }
  lappend rows [list [get_full_name $port] {*}[pin_slacks $port]]
}
write_table $out_dir/ports.tsv {port setup_rise setup_fall hold_rise hold_fall} [lsort -index 0 $rows]
progress "port slacks of [llength $rows] ports"

# Return the slacks of the paths through a tile pin. In the flat view they
# are the worst of the leaf pins beyond the boundary on the pin's net: the
# loads inside the tile for an input, outside it for an output.
proc boundary_slacks {pin tile_name} {
  if {$::view eq "model"} {
    return [pin_slacks $pin]
  }
  set inside_wanted [expr {[get_property $pin direction] eq "input"}]
  set slacks {- - - -}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {(![$other is_leaf] && ![$other is_top_level_port]) || [$other is_driver]} {
      continue
    }
    set inside [expr {[string first $tile_name/ [get_full_name $other]] == 0}]
    if {$inside == $inside_wanted && ([$other is_load] || [$other is_top_level_port])} {
      set slacks [least_slacks $slacks [pin_slacks $other]]
    }
  }
  $pins finish
  return $slacks
}

# Take slacks at every tile pin but the clock
set rows {}
foreach tile $tiles {
  lassign $tile index tile_name cell
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name ne "dsp_clk"} {
      lappend rows [list $tile_name/$pin_name {*}[boundary_slacks $pin $tile_name]]
    }
  }
}
write_table $out_dir/boundary.tsv {pin setup_rise setup_fall hold_rise hold_fall} [lsort -index 0 $rows]
progress "slacks at [llength $rows] tile pins"
sta::set_crpr_enabled 1

# Measure the trees in the flat view
# Every edge-triggered flop counts, the SRAMs and clock gates aside. The
# midpoint of the early and late edge stands for a flop's arrival.
# A flop behind a clock gate whose enable is held at 1 gets no rising edge
# in OpenSTA, so it is counted apart and left out.
proc spread_row {label times reference} {
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $label [llength $times] [format %.2f $mean] [format %.2f $first] [format %.2f $last] \
    [format %.2f [expr {$last - $first}]] [timed $reference]]
}

if {$view eq "flat"} {
  set rows {}
  set untimed [dict create dsp_clk {} apb_clk {}]
  foreach clock_name {dsp_clk apb_clk} {
    set own {}
    set in_tiles [dict create]
    set latest_late -1e9
    set extremes [dict create]
    foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
      set ref [get_property [$pin instance] ref_name]
      if {$ref in $::ram_masters || [string match ICG* $ref]} {
        continue
      }
      set early [timed [get_property $pin arrival_min_rise]]
      set late [timed [get_property $pin arrival_max_rise]]
      if {$early eq "-" || $late eq "-"} {
        dict lappend untimed $clock_name [get_full_name $pin]
        continue
      }
      set middle [expr {($early + $late) / 2.0}]
      set latest_late [expr {max($latest_late, $late)}]
      set name [get_full_name $pin]
      if {![dict exists $extremes first] || $middle < [lindex [dict get $extremes first] 0]} {
        dict set extremes first [list $middle $name]
      }
      if {![dict exists $extremes last] || $middle > [lindex [dict get $extremes last] 0]} {
        dict set extremes last [list $middle $name]
      }
      if {[regexp {^(gen_tile\[\d+\]\.u_tile)/} $name -> tile_name]} {
        dict lappend in_tiles $tile_name $middle
      } else {
        lappend own $middle
      }
    }
    set all [concat $own {*}[dict values $in_tiles]]
    if {[llength $all] == 0} {
      stop "$clock_name reaches no flop"
    }
    lappend rows [spread_row block_$clock_name $all $latest_late]
    if {[llength $own] > 0} {
      lappend rows [spread_row own_$clock_name $own -]
    }
    dict for {which extreme} $extremes {
      progress [format "clock %s %s flop of the block at %s: %s at %.1f ps" $clock_name $which $corner [lindex $extreme 1] [lindex $extreme 0]]
    }
    if {$clock_name ne "dsp_clk"} {
      continue
    }

    # Measure each tile from its clock pin, whose arrival is that of the
    # leaf loads on the clock net inside the tile
    foreach tile $tiles {
      lassign $tile index tile_name cell
      set entry {}
      set pins [[get_pins -of_objects $cell -filter "lib_pin_name == dsp_clk"] connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_load] && [string first $tile_name/ [get_full_name $other]] == 0} {
          lappend entry [expr {([get_property $other arrival_min_rise] + [get_property $other arrival_max_rise]) / 2.0}]
        }
      }
      $pins finish
      if {[llength $entry] == 0 || ![dict exists $in_tiles $tile_name]} {
        stop "no clock entry or no flops in $tile_name"
      }
      set entry [expr {[tcl::mathop::+ {*}$entry] / [llength $entry]}]
      set times [lmap middle [dict get $in_tiles $tile_name] {expr {$middle - $entry}}]
      lappend rows [spread_row $tile_name $times [format %.2f $entry]]
    }
  }
  write_table $out_dir/clock.tsv {tree flops mean first last skew reference} $rows
  dict for {clock_name pins} $untimed {
    dict set summary ${clock_name}_untimed_flops [llength $pins]
    if {[llength $pins] > 0} {
      progress "clock $clock_name reaches no rising edge at [llength $pins] flops of the block at $corner, such as [lindex $pins 0]"
    }
  }
  foreach row $rows {
    progress [format "clock %-20s at %s flops %6d  mean %7.1f  first %7.1f  last %7.1f  skew %6.1f  (%s) ps" \
      [lindex $row 0] $corner {*}[lrange $row 1 end]]
  }
}

set stream [open $out_dir/summary.tsv w]
dict for {key value} $summary {
  puts $stream "$key\t$value"
}
close $stream
progress "$view block at $corner done, tables in $out_dir"
