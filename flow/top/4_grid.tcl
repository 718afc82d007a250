# Top power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

open_top_stage 3_taps

stage_banner "power grid"
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails under the top's rows, straps from M5 to M9, and block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} $grid_straps {
  lassign $strap width spacing pitch offset first
  set order [expr {$first eq "" ? {} : [list -starts_with $first]}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$order
}
lassign $edge_strap layer width spacing from_top
lassign [dict get $grid_straps $layer] pitch_width pitch_spacing pitch pitch_offset
set die_top [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pair [expr {2 * $pitch_width + $pitch_spacing}]
set last_top [expr {$pitch_offset + floor(($die_top - $pitch_offset - $pair) / $pitch) * $pitch + $pair}]
set offset [expr {$die_top - $from_top}]
if {$offset > $last_top + $spacing} {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch 1.0 -offset $offset \
    -number_of_straps 1
  puts [format "grid: edge pair on %s at %.3f um" $layer $offset]
} else {
  puts [format "grid: no edge pair on %s, the last pair of the pitch ends at %.3f um" $layer $last_top]
}

# Space the V6 and V8 cuts apart, because pdngen's default arrays break
# the via spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 pins to dense M5 and M6 straps over them
define_pdn_grid -name rams -macro -cells {fakeram_.*} -orient {R0 R180 MX MY} \
  -halo [list $macro_halo_x $macro_halo_y] -voltage_domains CORE
foreach {layer strap} $ram_straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid rams -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078

# Join the tiles' M5 strap pins to the M6 straps above them
define_pdn_grid -name tiles -macro -cells [list $tile_master] -orient {R0} \
  -halo [list $macro_halo_x $macro_halo_y] -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# Keep the block's supply pins on M9 alone. pdngen also turns the rails and
# straps that end on the die edge into pins, which would offer the chip's
# grid a way in below M9.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set kept {}
  set dropped 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $supply_top_layer} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr dropped
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $kept {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus FIRM
  }
  puts "grid: $net_name keeps [llength $kept] pins on $supply_top_layer, $dropped below it dropped"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_grid.odb
