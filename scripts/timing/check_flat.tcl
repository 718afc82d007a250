# Flat block timing against the tile models

source [file join [file dirname [file normalize [info script]]] common.tcl]

set build_dir [setting TIMING_BUILD]
set modes [setting TIMING_MODES {func shift}]
set corners [setting TIMING_CORNERS {SS FF}]
set difference_limit [setting FLAT_MODEL_LIMIT 10.0]
set setup_margin [setting SETUP_MARGIN 0.0]
set hold_margin [setting HOLD_MARGIN 0.0]
set failures {}

proc summary_of {dir keys} {
  set values [dict create]
  if {![file readable $dir/summary.tsv]} {
    stop "cannot read $dir/summary.tsv"
  }
  set stream [open $dir/summary.tsv]
  while {[gets $stream line] >= 0} {
    if {[llength [split $line \t]] != 2} {
      close $stream
      stop "$dir/summary.tsv: cannot parse '$line'"
    }
    dict set values {*}[split $line \t]
  }
  close $stream
  foreach key $keys {
    if {![dict exists $values $key]} {
      stop "$dir/summary.tsv has no $key"
    }
  }
  return $values
}

puts [format "%-5s %-6s %-3s %-6s %9s %9s %9s %9s" level mode corner view setup_wns setup_tns hold_wns hold_tns]
foreach mode $modes {
  foreach corner $corners {
    set flat_dir $build_dir/flat_${mode}_$corner
    set model_dir $build_dir/model_${mode}_$corner

    # Check flat slack
    foreach view {flat model} dir [list $flat_dir $model_dir] {
      set keys {setup_wns setup_tns hold_wns hold_tns}
      if {$view eq "flat"} {
        lappend keys dsp_clk_untimed_flops apb_clk_untimed_flops
      }
      set values [summary_of $dir $keys]
      puts [format "%-5s %-6s %-3s %-6s %9s %9s %9s %9s" block $mode $corner $view \
        {*}[lmap key {setup_wns setup_tns hold_wns hold_tns} {dict get $values $key}]]
      if {$view eq "model"} {
        continue
      }
      if {[dict get $values dsp_clk_untimed_flops] > 0 || [dict get $values apb_clk_untimed_flops] > 0} {
        puts [format "block %s %s: %d dsp_clk and %d apb_clk flops get no clock edge in OpenSTA and are not checked here" \
          $mode $corner [dict get $values dsp_clk_untimed_flops] [dict get $values apb_clk_untimed_flops]]
      }
      foreach check {setup hold} margin [list $setup_margin $hold_margin] {
        set worst [dict get $values ${check}_wns]
        if {$worst eq "-" || $worst < $margin} {
          lappend failures "block $mode $corner flat $check WNS $worst ps under $margin"
        }
      }
    }

    # Check the history hops
    foreach view {flat model} dir [list $flat_dir $model_dir] {
      set hops [read_table $dir/hops.tsv]
      if {[dict size $hops] != 9} {
        stop "$dir/hops.tsv has [dict size $hops] hops, expected 9"
      }
      set text {}
      dict for {hop row} $hops {
        lassign $row pins strangers setup hold
        lappend text "$hop $hold"
        if {$view ne "flat"} {
          continue
        }
        if {$strangers ne "-" && $strangers > 0} {
          lappend failures "block $mode $corner $hop: $strangers of $pins ctx_in pins not driven by the west tile"
        }
        if {$setup eq "-" || $hold eq "-" || $setup < $setup_margin || $hold < $hold_margin} {
          lappend failures "block $mode $corner $hop: setup $setup, hold $hold ps"
        }
      }
      puts "block $mode $corner $view hop hold: [join $text {, }] ps"
    }

    # Compare the views at the ports and the tile pins
    foreach table {ports boundary} {
      lassign [compare_tables "block $mode $corner $table" [read_table $flat_dir/$table.tsv] [read_table $model_dir/$table.tsv] \
        $difference_limit] worst key compared misses one_sided
      puts [format "block %s %s %s: %d slacks compared, worst model - flat %+.1f ps at %s, %d over %.1f ps, %d timed in one view" \
        $mode $corner $table $compared $worst $key $misses $difference_limit $one_sided]
      if {$compared == 0} {
        lappend failures "block $mode $corner $table: nothing compared"
      }
      if {$misses > 0 || $one_sided > 0} {
        lappend failures "block $mode $corner $table: $misses slacks differ by over $difference_limit ps, $one_sided timed in one view"
      }
    }
  }
}

verdict "flat timing" $failures
