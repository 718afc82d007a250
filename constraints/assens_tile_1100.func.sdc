# Assens tile, functional mode at 1.1 GHz (dsp_clk 0.909 ns)
#
# The budgets are derived for 0.909 ns in Tile port budgets, 1.1 GHz grade.
# Inputs keep the outside delay that the top's wires and registers take, so
# the tile has 91 ps less inside; outputs whose top path is short give the
# tile back part of the cycle.

# Define dsp_clk
create_clock -name dsp_clk -period 909 [get_ports dsp_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# Hold scan off
# The inserted scan multiplexers pass functional data only while scan_en is 0.
set_case_analysis 0 [get_ports scan_en]

# Model port drivers and loads
# A session that writes the tile's timing views sets ::block_views to 1 and so
# leaves the clock undriven, because the views would add the driver's delay to
# every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports dsp_clk]
}
set_load 5 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]

# Budget feeder inputs
# Every input takes a minimum of -15 ps so that the tile pads its own hold,
# because abutted pins leave the top no room for buffers.
set_input_delay {*}$outside -max 300 [get_ports {stream_upper[*] stream_lower[*]}]
set_input_delay {*}$outside -max 600 [get_ports {cfg_cos[*] cfg_sin[*]}]
set_input_delay {*}$outside -max 600 [get_ports {coef_data[*]}]
set_input_delay {*}$outside -max 450 [get_ports coef_load]
set_input_delay {*}$outside -max 650 [get_ports dsp_rst_n]
set_input_delay {*}$outside -min -15 [get_ports {stream_upper[*] stream_lower[*] cfg_cos[*] cfg_sin[*]}]
set_input_delay {*}$outside -min -15 [get_ports {coef_data[*] coef_load dsp_rst_n}]

# Budget history relay
set_input_delay {*}$outside -max 300 [get_ports {ctx_in[*]}]
set_input_delay {*}$outside -min -15 [get_ports {ctx_in[*]}]
set_output_delay {*}$outside -max 659 [get_ports {ctx_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ctx_out[*]}]

# Budget DAC and capture outputs
set_output_delay {*}$outside -max 609 [get_ports {dac_i[*] dac_q[*]}]
set_output_delay {*}$outside -max 540 [get_ports {cap_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac_i[*] dac_q[*] cap_data[*]}]

# Budget scan ports
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min -15 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
