# Top scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count 4

open_top_stage 6_global_place

# Sort the top's own scan flops by clock
stage_banner "scan stitch"
set block [ord::get_db_block]
set async_ports {dsp_rst_n apb_rst_n}
set by_clock [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [flop_clock $inst]
  if {$clock eq {}} {
    error "[$inst getName] has no clock port"
  }
  dict lappend by_clock $clock $inst
  if {[first_sync_stage $inst $async_ports]} {
    lappend first_stages $inst
  }
}
puts "scan flops by clock: [dict map {clock flops} $by_clock {llength $flops}], synchroniser first stages: [llength $first_stages]"
foreach clock [dict keys $by_clock] {
  if {$clock ni [dict values $scan_chains]} {
    error "flops on $clock have no chain"
  }
}

# Stitch one chain for each clock by location
set stream [open $build_dir/scan_chains.txt w]
foreach {index clock} $scan_chains {
  stitch_top_chain $index [dict get $by_clock $clock] $first_stages $stream
}
close $stream

write_db $build_dir/7_stitch.odb
