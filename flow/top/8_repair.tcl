# Top repair after placement

source [file join [file dirname [info script]] settings.tcl]
source [file join $project_root flow common steps.tcl]
set_thread_count 4

open_top_stage 7_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

stage_banner "before repair"
report_wns
report_tns

# Buffer the ports and repair slew, load and fanout
stage_banner "repair design"
repair_placed_design

# Hold the port buffers while repairing setup, which removes buffers and
# would otherwise take a few of them off and leave logic on the port
stage_banner "repair timing"
estimate_parasitics -placement
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [get_cells [[$iterm getInst] getName]]
    }
  }
}
set_dont_touch $port_buffers
repair_timing -setup
unset_dont_touch $port_buffers
connect_supplies
report_wns
report_tns

write_db $build_dir/8_repair.odb
