# Top repair after placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

open_top_stage 7_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

stage_banner "before repair"
report_wns
report_tns

# Lift the scan enable's case analysis while repairing, so that its net to
# every flop gets a buffer tree
stage_banner "repair design"
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports scan_en]
connect_supplies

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
