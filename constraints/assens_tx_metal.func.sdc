# Assens-TX top, functional mode at 1.1 GHz (dsp_clk 0.909 ns)
#
# Port budgets stay as the specification gives them in ns. The crossing bounds
# that were one dsp_clk period become 909 ps.

# Define clocks
create_clock -name dsp_clk -period 909 [get_ports dsp_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold scan off
# The inserted scan multiplexers pass functional data only while scan_en is 0.
set_case_analysis 0 [get_ports scan_en]

# Model port drivers and loads
# A session that writes the block's timing views sets ::block_views to 1 and
# so leaves the clocks undriven, because the views would add the driver's
# delay to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {dsp_clk apb_clk}]
}
set_load 5 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate memories
# The memory macros have a typical view only, so they take 10% in place of 5%.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set apb_outside [at_mean_arrival apb_clk]

# Budget streams and DAC
set_input_delay {*}$dsp_outside -max 450 [get_ports {stream_upper[*] stream_lower[*]}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {stream_upper[*] stream_lower[*]}]
set_output_delay {*}$dsp_outside -max 550 [get_ports {dac_i[*] dac_q[*]}]
set_output_delay {*}$dsp_outside -min 0 [get_ports {dac_i[*] dac_q[*]}]

# Budget error stream
set_input_delay {*}$dsp_outside -max 400 [get_ports {err_data[*] err_valid}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {err_data[*] err_valid}]
set_output_delay {*}$dsp_outside -max 400 [get_ports err_ready]
set_output_delay {*}$dsp_outside -min 0 [get_ports err_ready]

# Budget APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Budget scan ports
# Chain 17 shifts on apb_clk, every other chain on dsp_clk.
set dsp_scan_inputs [get_ports scan_en]
set dsp_scan_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend dsp_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend dsp_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$dsp_outside -max 400 $dsp_scan_inputs
set_input_delay {*}$dsp_outside -min 0 $dsp_scan_inputs
set_output_delay {*}$dsp_outside -max 400 $dsp_scan_outputs
set_output_delay {*}$dsp_outside -min 0 $dsp_scan_outputs
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[17]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[17]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[17]}]

# Bound asynchronous resets
# Each reset port reaches only the first stages of its two synchronisers, which
# need no timed capture, only a bound on how long the edge takes to arrive.
set dsp_reset_stages [get_pins {u_control.u_dsp_reset_sync.u_sync.first_stage*/D u_control.u_dsp_reset_apb_sync.first_stage*/D}]
set apb_reset_stages [get_pins {u_control.u_apb_reset_sync.u_sync.first_stage*/D u_control.u_apb_reset_dsp_sync.first_stage*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_ports dsp_rst_n] -to $dsp_reset_stages
set_false_path -hold -from [get_ports dsp_rst_n] -to $dsp_reset_stages
set_max_delay 909 -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_reset_stages
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_stages

# Bound handshake requests
# A request or acknowledge enters the other domain only at the first stage of a
# two-flop synchroniser, so it is bounded to one dsp_clk period and not timed.
set dsp_request_stages [get_pins {u_control.u_command.u_cmd_sync.first_stage*/D u_control.u_adopt.u_adopt_sync.first_stage*/D u_control.u_status.u_status_ack_sync.first_stage*/D}]
set apb_request_stages [get_pins {u_control.u_apb_regs.u_cmd_ack_sync.first_stage*/D u_control.u_apb_regs.u_adopt_ack_sync.first_stage*/D u_control.u_apb_regs.u_status_sync.first_stage*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to $dsp_request_stages
set_false_path -hold -from [get_clocks apb_clk] -to $dsp_request_stages
set_max_delay 909 -ignore_clock_latency -from [get_clocks dsp_clk] -to $apb_request_stages
set_false_path -hold -from [get_clocks dsp_clk] -to $apb_request_stages

# Bound held handshake data
# These registers hold still from before a request rises until its acknowledge
# is seen, and the other domain samples them only after its synchroniser, so the
# paths are bounded to one dsp_clk period and not timed.
# The spare flop spare_0_3_11 holds CTRL.auto_adopt, which CAPTURE takes with
# mu and skip.
set apb_held_data [get_cells {u_control.u_apb_regs.cmd_apply* u_control.u_apb_regs.cmd_capture* u_control.u_apb_regs.cmd_shadow_write* u_control.u_apb_regs.cmd_shadow_read* u_control.u_apb_regs.cmd_store_load* u_control.u_apb_regs.cmd_store_save* u_control.u_apb_regs.cmd_store_write* u_control.u_apb_regs.cmd_store_read* u_control.u_apb_regs.ctrl_mu* u_control.u_apb_regs.ctrl_skip* u_control.u_apb_regs.store_bin* u_control.u_apb_regs.store_word* u_control.u_apb_regs.store_wdata* u_control.u_apb_regs.shadow_value* u_control.u_apb_regs.cos_value* u_control.u_apb_regs.sin_value* spare_0_3_11}]
set dsp_held_data [get_cells {u_control.u_status.status_word* u_control.u_shadow.shadow_read_data* u_control.u_coef_store.store_read_data* u_control.u_coef_store.load_failed*}]
set_max_delay 909 -ignore_clock_latency -from $apb_held_data -to [get_clocks dsp_clk]
set_false_path -hold -from $apb_held_data -to [get_clocks dsp_clk]
set_max_delay 909 -ignore_clock_latency -from $dsp_held_data -to [get_clocks apb_clk]
set_false_path -hold -from $dsp_held_data -to [get_clocks apb_clk]
