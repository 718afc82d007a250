# Block timing views against the flat extracted block

source [file join [file dirname [file normalize [info script]]] common.tcl]

set build_dir [setting TIMING_BUILD]
set corners [setting VIEW_CORNERS {SS TT FF}]
set limit [setting VIEW_LIMIT 10.0]
set model_prefix [setting BLOCK_MODEL_PREFIX block_model]
set netlist_file [input_file BLOCK_NETLIST build/handoff/assens_tx/assens_tx.v]
set inner_file [input_file BLOCK_INNER_SDC build/handoff/assens_tx/assens_tx.func.inner.sdc]
set failures {}

# Leave out ports without an arc in the view where the view cannot time
# them: those whose bound ends at pins inside the block (the resets), and
# those that the netlist leaves open
set stream [open $inner_file]
set bounded [lsort -unique [regexp -all -inline {set_max_delay[^\[]*-from \[get_ports \{[^\}]+\}\]} [read $stream]]]
close $stream
set bounded [lsort -unique [lmap line $bounded {regexp -inline {[^\{]+(?=\}\]$)} $line}]]
set stream [open $netlist_file]
set netlist [read $stream]
close $stream
proc left_out {port} {
  if {$port in $::bounded} {
    return "bounded to pins inside the block"
  }
  set pattern "\[(\\s\]\\\\?[string map {[ \\[ ] \\]} $port]\[)\\s,\]"
  if {![regexp $pattern $::netlist]} {
    return "open in the netlist"
  }
  return ""
}

# Compare each corner's view with the layout, port by port and edge by edge
foreach corner $corners {
  set layout [read_table $build_dir/handoff_top_func.$corner/ports.tsv]
  set model [read_table $build_dir/${model_prefix}_$corner/ports.tsv]
  foreach port [dict keys $layout] {
    if {[dict exists $model $port] && [dict get $model $port] ne {- - - -}} {
      continue
    }
    set reason [left_out $port]
    if {$reason ne ""} {
      puts "block view $corner: $port left out, $reason"
      dict unset layout $port
      dict unset model $port
    }
  }
  lassign [compare_tables "block view $corner" $layout $model $limit] worst key compared misses one_sided
  puts [format "block view %s: %d port arcs compared, worst view - layout %+.1f ps at %s, %d over %.1f ps, %d timed on one side" \
    $corner $compared $worst $key $misses $limit $one_sided]
  if {$compared == 0} {
    lappend failures "block view $corner: nothing compared"
  }
  if {$misses > 0 || $one_sided > 0} {
    lappend failures "block view $corner: $misses arcs differ by over $limit ps, $one_sided timed on one side"
  }
}

verdict "block views" $failures
