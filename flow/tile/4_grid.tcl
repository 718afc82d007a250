# Power grid

source [file join [file dirname [info script]] .. common platform.tcl]
set_thread_count 4
set build_dir $::env(TILE_BUILD)

open_stage $build_dir/3_taps.odb $::env(TILE_SDC)

stage_banner "power grid"
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 along the row edges and M5 straps that are the
# tile's supply pins. The top joins the straps from M6. The strap pitch of
# 8.64 um is 20 steps of 0.432 um, so the straps of all copies share a grid.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 8.64 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# Check that every shape reaches the pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_grid.odb
