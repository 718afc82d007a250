# Slowed and hastened paths in a routed tile

source [file join [file dirname [info script]] .. flow common platform.tcl]
source [file join [file dirname [info script]] .. flow common eco.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)
set setup_paths [expr {[info exists ::env(FAULT_SETUP_PATHS)] ? $::env(FAULT_SETUP_PATHS) : 1}]
set setup_cells [expr {[info exists ::env(FAULT_SETUP_CELLS)] ? $::env(FAULT_SETUP_CELLS) : 4}]
set fixed [expr {[info exists ::env(FAULT_FIXED)] ? $::env(FAULT_FIXED) : 0}]
set hold_paths [expr {[info exists ::env(FAULT_HOLD_PATHS)] ? $::env(FAULT_HOLD_PATHS) : 20}]

set ::clock_tree_built 1
open_stage $build_dir/13_detail_route.odb $::env(TILE_SDC) {SS FF}
set_propagated_clock [all_clocks]
eco_extract $build_dir/fault.spef {SS FF}
eco_report fault-free [eco_figures]

# Swap every combinational cell on the worst paths to another flavor. The
# flavors share one footprint, so the routes stay as they are. With
# FAULT_FIXED set, the swapped cells are marked dont_touch, which no repair
# can mend.
proc swap_path_cells {path_ends from_pattern from_flavors flavor limit} {
  set db [ord::get_db]
  set swapped [dict create]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      set master [$inst getMaster]
      if {[$master isSequential] || ![regexp "^($from_pattern)_ASAP7_75t_($from_flavors)\$" [$master getName] -> base]} {
        continue
      }
      set target [$db findMaster ${base}_ASAP7_75t_$flavor]
      if {$target ne "NULL" && ![dict exists $swapped [$inst getName]] && [dict size $swapped] < $limit} {
        $inst swapMaster $target
        if {$::fixed} {
          $inst setDoNotTouch 1
        }
        dict set swapped [$inst getName] 1
      }
    }
  }
  return [dict size $swapped]
}

# Slow the LVT cells of the worst setup paths at SS to RVT, and hasten the
# delay cells and buffers of the worst hold paths at FF to SLVT
set slowed [swap_path_cells [find_timing_paths -path_delay max -corner SS -group_path_count $setup_paths \
  -endpoint_path_count 1] {[A-Z][A-Za-z0-9]*} L R $setup_cells]
set hastened [swap_path_cells [find_timing_paths -path_delay min -corner FF -group_path_count $hold_paths \
  -endpoint_path_count 1] {HB[0-9]xp67|BUFx[0-9a-z]+} R SL $hold_paths]
puts "fault: $slowed cells slowed to RVT on $setup_paths setup path, $hastened hastened to SLVT on $hold_paths hold paths"
eco_report fault [eco_figures]

write_db $build_dir/13_detail_route.odb
