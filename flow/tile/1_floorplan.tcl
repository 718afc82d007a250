# Tile floorplan

source [file join [file dirname [info script]] .. common platform.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)

stage_banner "read netlist $::env(TILE_NETLIST)"
read_physical_views
read_timing_views SS
read_verilog $::env(TILE_NETLIST)
link_design assens_tile
read_sdc $::env(TILE_SDC)

# Sum the synthesized cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core for 58% of the synthesized area, twice as tall as wide,
# unless TILE_DIE gives the die's width and height, as a later grade that
# keeps the first outline does
set utilization 0.58
set margin_x 0.432
set margin_y 1.08
set core_target [expr {$cell_area / $utilization}]
if {[info exists ::env(TILE_DIE)] && $::env(TILE_DIE) ne ""} {
  lassign $::env(TILE_DIE) die_width die_height
  set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
} else {
  set die_width [expr {$die_step_x * ceil((sqrt($core_target / 2.0) + 2 * $margin_x) / $die_step_x)}]
  while 1 {
    set die_height [expr {$die_step_y * round(2.0 * $die_width / $die_step_y)}]
    set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
    if {$core_area >= $core_target} {
      break
    }
    set die_width [expr {$die_width + $die_step_x}]
  }
}
puts [format "floorplan: cells %.1f um2, core %.1f um2 (%.1f%%), die %.3f x %.3f um" \
  $cell_area $core_area [expr {100.0 * $cell_area / $core_area}] $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db $build_dir/1_floorplan.odb
