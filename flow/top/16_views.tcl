# Block timing views and abstract

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4
set final_dir $build_dir/final
set corner $::env(VIEW_CORNER)

# Load one corner only, cells, SRAMs and tile views alike. With several
# loaded, the fast view takes the slow corner's clock-to-output.
# ::block_views leaves the clock ports undriven, because the model would add
# the driver's delay to every arc.
set ::block_views 1
set ::clock_tree_built 1
stage_banner "layout at $corner"
read_timing_views $corner
read_macro_timing $corner
read_db $build_dir/15_finish.odb
read_sdc $sdc_file
read_wire_rc
set_propagated_clock [all_clocks]
read_spef $final_dir/assens_tx.spef
report_worst_slack -max
report_worst_slack -min

stage_banner "timing model at $corner"
write_timing_model -library_name assens_tx_$corner -cell_name assens_tx $final_dir/assens_tx_$corner.lib

# Clip a rectangle to the outline
proc clip_to_outline {rect} {
  lassign $::outline x0 y0 x1 y1
  lassign $rect left bottom right top
  return [list [expr {max($left, $x0)}] [expr {max($bottom, $y0)}] [expr {min($right, $x1)}] [expr {min($top, $y1)}]]
}

# Write the abstract once, with the slow corner's session
if {$corner eq "SS"} {
  stage_banner "abstract"
  set full_lef $build_dir/assens_tx.full.lef
  write_abstract_lef -bloat_occupied_layers $full_lef

  # Find the outline and the supply straps on M8
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    error "no supply straps on M8"
  }

  # Rewrite the obstructions
  # The abstract closes every layer in use, which would cover the supply pins
  # on M9 and all of M8. Keep M1 to M7 closed within the outline, give M8 its
  # straps alone and leave M9 to the pins, so that the chip can route over the
  # block on M8 between the straps and join the pins on M9.
  set stream [open $full_lef]
  set lines [split [read $stream] \n]
  close $stream
  set output {}
  set in_obstructions 0
  set layer {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
      lappend output $line
      continue
    }
    if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      lappend output "    LAYER M8 ;"
      foreach strap $straps {
        lappend output "     RECT  [join [clip_to_outline $strap]] ;"
      }
      set in_obstructions 0
      lappend output $line
      continue
    }
    if {!$in_obstructions} {
      lappend output $line
      continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer ni {M8 M9}} {
        lappend output $line
      }
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> left bottom right top]} {
      if {$layer ni {M8 M9}} {
        lappend output "     RECT  [join [clip_to_outline [list $left $bottom $right $top]]] ;"
      }
    } else {
      error "unexpected line in the obstructions: $line"
    }
  }
  set stream [open $final_dir/assens_tx.lef w]
  puts -nonewline $stream [join $output \n]
  close $stream
  file delete $full_lef
  puts "abstract [lindex $outline 2] x [lindex $outline 3] um, [llength $straps] straps on M8"
}
