# Top settings

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $project_root flow common platform.tcl]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs and outputs
set build_dir [setting_from_env TOP_BUILD $project_root/build/top]
set netlist_file [setting_from_env TOP_NETLIST $project_root/build/assens_tx/synth.v]
set sdc_file [setting_from_env TOP_SDC $project_root/constraints/assens_tx.func.sdc]

# Take the tile's final abstract and slow view where the tile is finished,
# else its placed abstract without timing
set tile_build [setting_from_env TILE_BUILD $project_root/build/tile]
if {[file exists $tile_build/final/assens_tile_SS.lib]} {
  set tile_lef [setting_from_env TILE_LEF $tile_build/final/assens_tile.lef]
  set tile_lib [setting_from_env TILE_LIB $tile_build/final/assens_tile_SS.lib]
} else {
  set tile_lef [setting_from_env TILE_LEF $tile_build/assens_tile.lef]
  set tile_lib [setting_from_env TILE_LIB ""]
}
file mkdir $build_dir

# Macros
set ram_lef_dir $platform_dir/lef
set ram_lib_dir $platform_dir/lib/NLDM
set ram_masters {fakeram_256x64 fakeram_32x46}
set tile_master assens_tile
set tile_count 8

# Floorplan
# Channel widths are multiples of 0.432 um in x and 2.16 um in y, so that
# every tile sits on the row, site and M4/M5 track grids.
# The south channel holds only the DAC registers, and the band under the
# SRAMs holds the stream registers and the buses along the row. Narrower
# bands overflowed at global route above the tiles' north pins. The end
# channels then give 52% of the region at the start. Each can be set from
# the environment for a floorplan trial.
set south_channel [setting_from_env TOP_SOUTH_CHANNEL 2.16]
set end_channel [setting_from_env TOP_END_CHANNEL 4.752]
set band_height [setting_from_env TOP_BAND_HEIGHT 5.52]
set ram_channel 8.64
set store_west_x 17.28
set max_channel 10.0
set macro_halo_x 1.08
set macro_halo_y 0.54

# Strip order, west group from store_west_x eastward and capture group
# flush with the east edge. Each entry is a macro (role, index,
# orientation) or a pin channel. MY puts the pins on the east edge.
set west_strip {
  {store 0 MY} channel {store 1 R0}
  {error 0 MY} channel {error 1 R0}
  {error 2 MY} channel {error 3 R0}
}
set east_strip {
  {capture 0 MY} channel {capture 1 R0}
  {capture 2 MY} channel {capture 3 R0}
  {capture 4 MY} channel
}

# Macro roles by instance name; the index is the first number in the name
set ram_roles {
  store   {fakeram_32x46  {u_coef_store\.}}
  error   {fakeram_256x64 {u_error_ram\.}}
  capture {fakeram_256x64 {u_capture_ram\.}}
}

# Mid-row cells: the wrap bank and the adopt synchroniser
set mid_row_patterns {{^u_wrap[./]} {^u_control[./]u_adopt[./]}}
set mid_row_width 40.0
set mid_row_height 10.8

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid straps: layer, width, spacing, pitch and offset in um, and for
# M7 the net that comes first. Drop analysis puts each tile's current at the middle of
# its M5 pins (y 43.2), so one M6 pair straddles that line, and M7 pairs
# come every 4.32 um to sit beside the pins of every tile (a tile is 4.5
# pin pitches wide). The M6 pitch also leaves a pair in the south channel.
# The M7 offset follows the end channel, so that every pair keeps its place
# 2.064 um from a tile's west edge.
# The M6 offset follows the south channel in the same way.
set m7_offset [expr {fmod($end_channel + 2.064, 4.32)}]
set m6_offset [expr {$south_channel - 1.632}]
set grid_straps [list \
  M5 {0.12 0.072 4.32 1.08} \
  M6 [list 0.288 0.096 5.76 [format %.3f $m6_offset]] \
  M7 [list 0.544 0.096 4.32 [format %.3f $m7_offset] GROUND] \
  M8 {1.6 1.2 5.6 1.8} \
  M9 {1.6 1.2 10.8 2.0} \
]

# One more M6 pair 1.152 um under the top edge, where the last pair of the
# pitch leaves room for it
set edge_strap {M6 0.288 0.096 1.152}

# Straps over the SRAMs, from their corner. The macros draw their current
# from the middle of their M4 pins, so M5 and M6 are denser there.
set ram_straps {
  M5 {0.12 0.072 1.08 0.4}
  M6 {0.288 0.096 2.88 0.5}
}

# Scan chains of the top's own flops, one for each clock
set scan_chains {
  16 dsp_clk
  17 apb_clk
}

# Placement
set place_density 0.60
set tap_distance 25

# Clock tree. The tree builder balances the top's registers to the tiles'
# flops through the latency in the tile's view. The SRAM clock pins hang
# on the register tree ram_clock_lead ahead of the registers' mean, which
# gives the macros' 50 ps of hold on every input.
set ram_clock_lead 60.0
set ram_clock_buffer BUFx6f_ASAP7_75t_R
set ram_tap_reach 120.0
set insertion_limit [setting_from_env INSERTION_LIMIT 590.0]

# Tile clock balance on the routed top, where the grade asks for it
set tile_clock_candidates {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
}
set tile_clock_tolerance 4.0
set skew_limit [setting_from_env SKEW_LIMIT 100.0]

# Timing repair
set setup_margin 10
set slew_margin 20
set cap_margin 20
set hold_margin 6
set hold_cells {HB*xp67_ASAP7_75t_R}
set hold_area_limit [setting_from_env HOLD_AREA_LIMIT 8.0]
set slvt_limit [setting_from_env SLVT_LIMIT 28.0]

# Read every view that a stage needs
proc read_top_views {} {
  read_physical_views
  foreach master $::ram_masters {
    read_lef $::ram_lef_dir/$master.lef
  }
  if {![file exists $::tile_lef]} {
    error "no tile abstract at $::tile_lef"
  }
  read_lef $::tile_lef
}

proc read_macro_timing {{corner SS} args} {
  foreach master $::ram_masters {
    read_liberty {*}$args $::ram_lib_dir/$master.lib
  }
  if {$::tile_lib ne ""} {
    read_liberty {*}$args [tile_view $corner]
  }
}

# The tile's view at a corner sits beside its slow view
proc tile_view {corner} {
  return [regsub {_SS\.lib$} $::tile_lib "_$corner.lib"]
}

# Open a routed database at one corner with its extracted wires, as
# sign-off times it
proc open_top_corner {db_file spef_file corner} {
  set ::clock_tree_built 1
  read_timing_views $corner
  read_macro_timing $corner
  read_db $db_file
  read_sdc $::sdc_file
  read_wire_rc
  set_propagated_clock [all_clocks]
  read_spef $spef_file
}

# Open a saved stage at the slow corner, or at several corners each with
# its own cell, SRAM and tile views. The cell libraries go first because
# the first one read sets the units, and the SRAM views are in ns and pF.
# The platform gives M8 and M9 no resistance, which stops drop analysis, so
# they take the values of the extraction rules.
proc open_top_stage {stage {corners {}}} {
  if {[llength $corners] == 0} {
    read_timing_views SS
    read_macro_timing
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      read_timing_views $corner -corner $corner
      read_macro_timing $corner -corner $corner
    }
  }
  read_db $::build_dir/$stage.odb
  read_sdc $::sdc_file
  read_wire_rc
  bar_cells
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
