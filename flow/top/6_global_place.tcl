# Top global placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

open_top_stage 5_scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold the wrap bank and the adopt synchroniser at mid-row, just above the
# tiles, so that both ends of the row are equally far from them
stage_banner "mid-row region"
set die [$block getDieArea]
set tile_height [[[ord::get_db] findMaster $tile_master] getHeight]
set x_low [expr {round(([$die xMax] - $mid_row_width * $dbu) / 2)}]
set x_high [expr {$x_low + round($mid_row_width * $dbu)}]
set y_low [expr {round($south_channel * $dbu) + $tile_height}]
set y_high [expr {$y_low + round($mid_row_height * $dbu)}]
set region [odb::dbRegion_create $block mid_row]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_low $y_low $x_high $y_high
set members 0
foreach inst [$block getInsts] {
  foreach pattern $mid_row_patterns {
    if {[regexp $pattern [$inst getName]]} {
      $region addInst $inst
      incr members
      break
    }
  }
}
puts [format "mid-row: %d cells in %.2f %.2f %.2f %.2f um" $members \
  [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
  [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}]]
if {$members == 0} {
  error "no cell matches the mid-row patterns"
}

stage_banner "global placement"
global_placement -timing_driven -routability_driven -density $place_density

# Place spare cells where the grade asks for them
if {[setting_from_env SPARE_CELLS 0]} {
  stage_banner "spare cells"
  source [file join [file dirname [info script]] spares.tcl]
  connect_supplies
}

write_db $build_dir/6_global_place.odb
