# ASAP7 views and settings

set ::platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# Flavors: L is the first choice, R and SL are there for repair.
set ::cell_flavors {L R SL}
set ::tap_master TAPCELL_ASAP7_75t_L
set ::site_name asap7sc7p5t

# Rows are 0.27 um on a 0.054 um site, and M4 and M5 have a 0.048 um pitch.
# A width in steps of 0.432 um and a height in steps of 2.16 um keep every
# copy of a block on both grids.
set ::die_step_x 0.432
set ::die_step_y 2.16

proc read_physical_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $::cell_flavors {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
}

# Corner names follow the library files: SS, TT or FF. Extra arguments go
# to read_liberty, such as -corner in a session with several corners.
proc read_timing_views {corner args} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach flavor $::cell_flavors {
    set vt [dict get {L LVT R RVT SL SLVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty {*}$args $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# Bar weak and fractional drives, scan flops (placed by the scan swap only),
# clock gates, and DFFHQx4, which has no scan twin.
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc read_wire_rc {} {
  source $::platform_dir/setRC.tcl
}

# Open a saved stage with the block's constraints, at the slow corner, or
# at several corners each from its own views. With SS and FF, setup is
# repaired at SS and hold at FF in the same session.
proc open_stage {db_file sdc_file {corners {}}} {
  if {[llength $corners] == 0} {
    read_timing_views SS
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      read_timing_views $corner -corner $corner
    }
  }
  read_db $db_file
  read_sdc $sdc_file
  read_wire_rc
  bar_cells
}

# Open the final layout at one corner with its extracted wires, as
# sign-off times it
proc open_final_corner {db_file sdc_file spef_file corner} {
  read_timing_views $corner
  read_db $db_file
  read_sdc $sdc_file
  read_wire_rc
  set_propagated_clock [all_clocks]
  read_spef $spef_file
}

proc stage_banner {text} {
  puts "\n== [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Count standard cells by threshold flavor, taps left out
proc report_cell_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      continue
    }
    dict incr counts $flavor
    incr total
  }
  dict for {flavor count} $counts {
    puts [format "cells %-2s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
  }
  puts "cells total $total"
}
