# Top fill and final views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4
set final_dir $build_dir/final
file mkdir $final_dir

open_top_stage 13_detail_route

# Fill every gap in the rows, with fillers of each flavor's implant
stage_banner "fill"
filler_placement [concat {*}[lmap flavor $cell_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
connect_supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database and the DEF before extraction, which drops the
# router's patches
stage_banner "final database"
write_db $build_dir/14_finish.odb
write_def $final_dir/assens_tx.def
write_verilog -remove_cells [get_lib_cells FILLER*] $final_dir/assens_tx.v

stage_banner "extraction"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/assens_tx.spef
