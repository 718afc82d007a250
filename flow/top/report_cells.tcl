# Routed top cell mix

source [file join [file dirname [info script]] settings.tcl]
source [file join $project_root flow common report.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_physical_views
read_db $build_dir/15_finish.odb

stage_banner "cell mix"
lassign [report_hold_share $build_dir/hold_cells.txt] hold_share slvt_share

# Count own cells and SRAMs over the core less the tiles
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tile_master} {
    set tile_area [expr {$tile_area + [master_area $master]}]
  } elseif {[$master isBlock] || [is_own_cell $master]} {
    set used [expr {$used + [master_area $master]}]
  }
}
set region [expr {double([$die dx]) * [$die dy] / $dbu / $dbu - $tile_area}]
puts [format "utilization %.1f%% of the core less the tiles (%.1f of %.1f um2)" [expr {100.0 * $used / $region}] $used $region]
check_cell_shares top $slvt_share $slvt_limit $hold_share $hold_area_limit
