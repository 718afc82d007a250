# Top tap cells

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

open_top_stage 2_pins

# Cut rows around the tiles and SRAMs and place taps at 25 um, inside the
# 30 um that a cell may lie from one. The halos stay small because every
# channel is 10 um or less.
stage_banner "tap cells"
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Count row pieces without a tap, which the end and pin channels could leave
set block [ord::get_db_block]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set bare 0
set rows [$block getRows]
foreach row $rows {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
  }
}
puts "taps: [llength $rows] row pieces, $bare without a tap"
if {$bare > 0} {
  error "$bare row pieces have no tap"
}

write_db $build_dir/3_taps.odb
