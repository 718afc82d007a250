# Global placement

source [file join [file dirname [info script]] .. common platform.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)

open_stage $build_dir/5_scan.odb $::env(TILE_SDC)

# Route on M2 to M5 only
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Spread the cells almost evenly. The scan swap fills the rows to about two
# thirds, so a target just above that leaves no dense clusters.
stage_banner "global placement"
global_placement -timing_driven -routability_driven -density 0.70

# Place spare cells where the grade asks for them
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  stage_banner "spare cells"
  source [file join [file dirname [info script]] spares.tcl]
  connect_supplies
}

write_db $build_dir/6_global_place.odb
