# Hand-off constraints in a plain timing session

source [file join [file dirname [file normalize [info script]]] .. timing common.tcl]
source [file join $::project_root flow common platform.tcl]

set cell [setting HANDOFF_CELL]
set corner [setting TIMING_CORNER]
set context [setting SDC_CONTEXT view]
set out_dir [setting TIMING_OUT]
file mkdir $out_dir
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# Link the block's view in a wrapper, or its netlist with the tile's view
read_timing_views $corner
if {$context eq "view"} {
  read_liberty [input_file BLOCK_LIB]
  write_wrapper [input_file BLOCK_NETLIST] $cell ${cell}_chip $out_dir/wrapper.v
  read_verilog $out_dir/wrapper.v
  link_design ${cell}_chip
} else {
  foreach master $::ram_masters {
    read_liberty $::platform_dir/lib/NLDM/$master.lib
  }
  read_liberty [input_file TILE_LIB]
  read_verilog [input_file BLOCK_NETLIST]
  link_design $cell
}

# Read each file in turn
foreach sdc_file [setting SDC_FILES] {
  progress "reading $sdc_file"
  read_sdc $sdc_file
}
progress "[llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
report_checks -path_delay max -group_path_count 1 -digits 1 > $out_dir/setup.rpt
