# Tile and block clock insertion and skew

source [file join [file dirname [file normalize [info script]]] common.tcl]

set build_dir [setting TIMING_BUILD]
set corner [setting CLOCK_CORNER SS]
set mode [setting CLOCK_MODE func]
set tile_low [setting TILE_INSERTION_LOW 250.0]
set tile_high [setting TILE_INSERTION_HIGH 350.0]
set tile_skew_limit [setting TILE_SKEW_LIMIT 80.0]
set block_limit [setting BLOCK_INSERTION_LIMIT 590.0]
set block_skew_limit [setting BLOCK_SKEW_LIMIT 100.0]
set failures {}

proc tree_rows {file_name} {
  set rows [read_table $file_name]
  dict for {tree row} $rows {
    if {[llength $row] != 6 || [lsearch -not -regexp [lrange $row 0 4] {^-?[0-9.]+$}] >= 0} {
      stop "$file_name: cannot parse the row of $tree"
    }
  }
  return $rows
}

# Judge a tile's flops, measured from its clock pin
proc judge_tile {label row} {
  lassign $row flops mean first last skew
  puts [format "%-20s %5d flops, insertion mean %.1f (%.1f to %.1f), skew %.1f ps" $label $flops $mean $first $last $skew]
  if {$mean < $::tile_low || $mean > $::tile_high} {
    lappend ::failures [format "%s insertion %.1f ps outside %.0f to %.0f" $label $mean $::tile_low $::tile_high]
  }
  if {$skew > $::tile_skew_limit} {
    lappend ::failures [format "%s skew %.1f ps over %.0f" $label $skew $::tile_skew_limit]
  }
}

# Judge the tile on its own
set alone [tree_rows $build_dir/tile_clock_$corner/clock.tsv]
judge_tile "tile alone at $corner" [dict get $alone tile]

# Judge each copy and the whole block, timed flat
set summary [read_figures $build_dir/flat_${mode}_$corner/summary.tsv {dsp_clk_untimed_flops}]
if {[dict get $summary dsp_clk_untimed_flops] > 0} {
  lappend failures "[dict get $summary dsp_clk_untimed_flops] block flops get no dsp_clk edge in $mode mode at $corner"
}
set flat [tree_rows $build_dir/flat_${mode}_$corner/clock.tsv]
set entries {}
dict for {tree row} $flat {
  if {[string match gen_tile* $tree]} {
    judge_tile "$tree at $corner" $row
    lappend entries [lindex $row 5]
  }
}
if {[llength $entries] != 8} {
  stop "found [llength $entries] tile copies in the flat clock table, expected 8"
}
puts [format "block to tile clock pins at %s from %.1f to %.1f ps, a spread of %.1f ps" $corner \
  [tcl::mathfunc::min {*}$entries] [tcl::mathfunc::max {*}$entries] \
  [expr {[tcl::mathfunc::max {*}$entries] - [tcl::mathfunc::min {*}$entries]}]]

lassign [dict get $flat block_dsp_clk] flops mean first last skew latest
if {![string is double -strict $latest]} {
  stop "no latest edge in the block_dsp_clk row"
}
puts [format "block dsp_clk pin to %d flops at %s: mean %.1f, midpoints %.1f to %.1f, latest late edge %.1f, skew %.1f ps" \
  $flops $corner $mean $first $last $latest $skew]
if {$latest > $block_limit} {
  lappend failures [format "block insertion at %s %.1f ps over %.0f" $corner $latest $block_limit]
}
if {$skew > $block_skew_limit} {
  lappend failures [format "block skew at %s %.1f ps over %.0f" $corner $skew $block_skew_limit]
}
lassign [dict get $flat own_dsp_clk] flops mean first last skew
puts [format "top's own %d dsp_clk flops at %s: mean %.1f, midpoints %.1f to %.1f, skew %.1f ps" $flops $corner $mean $first $last $skew]
lassign [dict get $flat block_apb_clk] flops mean first last skew latest
puts [format "block apb_clk pin to %d flops at %s: mean %.1f, latest late edge %.1f, skew %.1f ps (not judged)" \
  $flops $corner $mean $latest $skew]

# Judge the arrival from the block pin at every corner
set arrival_corners [setting ARRIVAL_CORNERS {SS TT FF}]
set arrival_limit [setting ARRIVAL_AGREEMENT 1.0]
puts [format "%-6s %-6s %6s %9s %9s %9s %9s %9s" corner group flops earliest mean latest "late edge" reference]
set means {}
foreach arrival_corner $arrival_corners {
  set arrival [read_table $build_dir/clock_$arrival_corner/arrival.tsv]
  set extra [read_figures $build_dir/clock_$arrival_corner/summary.tsv \
    {untimed_flops earliest_early_edge latest_late_edge budget_reference}]
  foreach group {block top tiles ports} {
    if {![dict exists $arrival $group]} {
      stop "clock_$arrival_corner/arrival.tsv has no $group row"
    }
    lassign [dict get $arrival $group] flops first mean last
    if {![string is integer -strict $flops] || $flops == 0 || !($first <= $mean && $mean <= $last)} {
      lappend failures "$group at $arrival_corner: $flops flops from $first to $last with mean $mean"
    }
    set late [expr {$group eq "block" ? [dict get $extra latest_late_edge] : "-"}]
    set reference [expr {$group eq "block" ? [dict get $extra budget_reference] : "-"}]
    puts [format "%-6s %-6s %6d %9.1f %9.1f %9.1f %9s %9s" $arrival_corner $group $flops $first $mean $last $late $reference]
  }
  lassign [dict get $arrival block] flops first mean last
  dict set means $arrival_corner $mean
  if {[dict get $extra untimed_flops] > 0} {
    lappend failures "[dict get $extra untimed_flops] flops get no dsp_clk edge at $arrival_corner"
  }
  if {$last - $first > $block_skew_limit} {
    lappend failures [format "block skew at %s %.1f ps over %.0f" $arrival_corner [expr {$last - $first}] $block_skew_limit]
  }
  if {[dict get $extra latest_late_edge] > $block_limit} {
    lappend failures [format "block insertion at %s %.1f ps over %.0f" $arrival_corner [dict get $extra latest_late_edge] $block_limit]
  }
}

# Cross-check the slow corner against the flat timing run, and the order
# of the corners
if {[dict exists $means $corner]} {
  lassign [dict get $flat block_dsp_clk] flops flat_mean
  set difference [expr {[dict get $means $corner] - $flat_mean}]
  if {abs($difference) > $arrival_limit} {
    lappend failures [format "mean arrival at %s %.2f ps against %.2f ps in the flat timing run" \
      $corner [dict get $means $corner] $flat_mean]
  }
}
foreach {slower faster} {SS TT TT FF} {
  if {[dict exists $means $slower] && [dict exists $means $faster] && [dict get $means $slower] <= [dict get $means $faster]} {
    lappend failures "mean arrival at $slower is not later than at $faster"
  }
}

verdict "clock trees" $failures
