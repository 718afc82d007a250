# Block port slacks from its timing view and hand-off constraints

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $::project_root flow common platform.tcl]

set corner [setting TIMING_CORNER]
set out_dir [setting TIMING_OUT]
file mkdir $out_dir
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# Wrap the view in a module with the block's own ports
# The cell views come first, for their units and the port drivers.
progress "reading the block's view at $corner"
read_timing_views $corner
read_liberty [input_file BLOCK_LIB]
set wrapper_file $out_dir/wrapper.v
write_wrapper [input_file BLOCK_NETLIST] assens_tx assens_tx_view $wrapper_file
read_verilog $wrapper_file
link_design assens_tx_view

# Read the constraints as the chip will
read_sdc [input_file BLOCK_SDC]
set_propagated_clock [all_clocks]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set count [write_port_slacks $out_dir/ports.tsv $clock_ports]
progress "wrote $count port slacks of the block view at $corner to $out_dir/ports.tsv"
