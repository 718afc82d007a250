# Steps of both levels

# Buffer the ports and repair slew, load and fanout. The scan enable is
# held at 0 by case analysis, which would leave its net to every flop
# unbuffered, so the case is lifted while its tree is built.
proc repair_placed_design {} {
  unset_case_analysis [get_ports scan_en]
  buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  connect_supplies
}

# Repair hold with the scan enable at 0, then at 1 for any shift path that
# the first pass leaves. The enable is constant in either mode, so its own
# pins need no padding. The delay cells in hold_cells are allowed for this
# repair alone, because they give about twice the delay of a buffer for
# their area.
proc repair_hold_both_modes {hold_cells margin} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
  bar_cells
  connect_supplies
}

# Fill every gap in the rows, with fillers of each flavor's implant, and
# check placement and supplies
proc fill_rows {} {
  filler_placement [concat {*}[lmap flavor $::cell_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
  connect_supplies
  check_placement -verbose
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Write the final database, DEF and netlist, then extract and write the
# SPEF. Extraction drops the router's patches, so it comes last.
proc write_final_views {db_file final_dir design} {
  stage_banner "final database"
  write_db $db_file
  write_def $final_dir/$design.def
  write_verilog -remove_cells [get_lib_cells FILLER*] $final_dir/$design.v

  stage_banner "extraction"
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $final_dir/$design.spef
}
