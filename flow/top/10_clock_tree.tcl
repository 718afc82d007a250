# Top clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock.tcl]
set_thread_count 4

# Read the tiles' clock latency from their slow view
if {$tile_lib eq ""} {
  error "no tile timing view: the tree cannot be balanced to the tiles' flops"
}
set tile_tables [tile_tree_tables $tile_lib]
puts "tile view $tile_lib"

open_top_stage 9_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5 rather than the platform's mean
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAMs off the clock, so that the tree builder does not
# balance them with the registers
stage_banner "SRAM clock pins off"
set detached [detach_ram_clocks $block $ram_masters]
puts "SRAM clock pins detached: [llength $detached]"

# Build the tree with the options that the make include passes
stage_banner "clock tree"
clock_tree_synthesis {*}[setting_from_env TOP_CTS_ARGS ""]
estimate_parasitics -placement

# Report the tree before the SRAMs join it
stage_banner "tree at SS"
set tile_pins [tile_pin_windows $block]
foreach name [lsort -dictionary [dict keys $tile_pins]] {
  lassign [dict get $tile_pins $name] early late
  puts [format "tile pin %-28s early %6.1f  late %6.1f  slew %5.1f ps" $name $early $late \
    [get_property [get_pins $name] slew_max_rise]]
}
report_flop_windows "tile pins" $tile_pins
set own_mean [lindex [report_block_windows $tile_tables] 2]

# Hang each SRAM on the register tree by a branch of two buffers. One sits
# at a trunk tap, so that the trunk sees only its input, and drives the
# wire to the other, which sits at the macro and keeps the pin's edge sharp.
# The first tap comes from an estimated delay, later ones from the measured
# delay.
stage_banner "SRAM clock taps"
set ram_target [expr {$own_mean - $ram_clock_lead}]
set taps [tree_taps $block dsp_clk]
set arrivals [tap_arrivals $taps]
set branch_delay 60.0
set wire_delay 0.2
puts [format "SRAM clock target %.1f ps from %d trunk pins" $ram_target [llength $taps]]
set branches {}
foreach pair $detached {
  set inst_name [lindex $pair 0]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set tap [nearest_tap $taps $arrivals $branch_delay $wire_delay $ram_target $pin_x $pin_y $ram_tap_reach]
  $iterm connect [$block findNet [lindex $tap 0]]
  set inst_box [$inst getBBox]
  set west [expr {$pin_x - [$inst_box xMin] / double($dbu) < [$inst_box xMax] / double($dbu) - $pin_x}]
  set pin_buffer [insert_buffer -buffer_cell $ram_clock_buffer -load_pins [get_pins $inst_name/clk] \
    -location [list [expr {$pin_x + ($west ? -2.0 : 2.0)}] $pin_y] -buffer_name ram_clock -net_name ram_clock]
  set tap_buffer [insert_buffer -buffer_cell $ram_clock_buffer -load_pins [get_pins [get_full_name $pin_buffer]/A] \
    -location [lrange $tap 2 3] -buffer_name ram_tap -net_name ram_tap]
  lappend branches [list [get_full_name $tap_buffer] $inst_name/clk $pin_x $pin_y $tap]
}
tune_taps $block $taps $branches $ram_target $wire_delay 6.0 $ram_tap_reach 8

# Legalize the new cells
stage_banner "legalize"
detailed_placement
check_placement -verbose
connect_supplies

# Report the whole tree, the SRAMs with it
stage_banner "clock at SS"
estimate_parasitics -placement
report_clock_latency
report_clock_skew
lassign [report_block_windows $tile_tables] insertion skew own_mean
set ram_offsets {}
foreach pair $detached {
  set pin [get_pins [lindex $pair 0]/clk]
  lassign [pin_window $pin] early late
  set middle [expr {($early + $late) / 2.0}]
  lappend ram_offsets [expr {$middle - $own_mean}]
  puts [format "SRAM clock %-60s %6.1f ps, %+6.1f from the registers' mean, slew %5.1f ps" \
    [lindex $pair 0] $middle [lindex $ram_offsets end] [get_property $pin slew_max_rise]]
}
puts [format "SRAM clock lead %.1f to %.1f ps" [expr {-[tcl::mathfunc::max {*}$ram_offsets]}] \
  [expr {-[tcl::mathfunc::min {*}$ram_offsets]}]]
report_cell_mix

# Hold the tree to its limits
set failures [tree_failures $insertion $skew]
if {[llength $failures] > 0} {
  error "clock tree: [join $failures {, }]"
}
puts [format "clock tree: insertion %.1f ps, skew %.1f ps" $insertion $skew]

write_db $build_dir/10_clock_tree.odb
