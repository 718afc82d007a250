# Assens synthesis

set level [lindex $argv 0]
set file_list [lindex $argv 1]
set output [lindex $argv 2]
set thresholds [lrange $argv 3 end]
if {$level ni {assens_tile assens_tx} || $output eq ""} {
    error "usage: gatesyn tools/synth.tcl assens_tile|assens_tx FILE_LIST OUTPUT_DIR \[VT ..\]"
}
if {![llength $thresholds]} {
    set thresholds {LVT RVT}
}
file mkdir $output
puts "synth: $level, [join $thresholds { }] at SS, into $output"

set_thread_count 4

# Read SS libraries
if {[info exists env(SYNTH_LIB_DIR)] && $env(SYNTH_LIB_DIR) ne ""} {
    set library_dir $env(SYNTH_LIB_DIR)
} else {
    set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
foreach threshold $thresholds {
    read_liberty $library_dir/asap7sc7p5t_AO_${threshold}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${threshold}_SS_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${threshold}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${threshold}_SS_nldm_211120.lib.gz
}
if {$level eq "assens_tx"} {
    read_liberty $library_dir/fakeram_256x64.lib
    read_liberty $library_dir/fakeram_32x46.lib
}

# Bar cells
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must map to DFFHQN,
# which the layout swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Keep flops on the first threshold
foreach threshold [lrange $thresholds 1 end] {
    set tag [dict get {LVT L RVT R SLVT SL} $threshold]
    set_dont_use [list DFF*_ASAP7_75t_$tag DHL*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag]
}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read RTL
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list_file
puts "synth: [llength $sources] source files"
if {$level eq "assens_tx"} {
    read_rtl -blackbox assens_tile
}
read_slang -top $level {*}$sources

# Read constraints
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
    set constraints $env(SYNTH_SDC)
} else {
    set constraints constraints/$level.func.sdc
}
puts "synth: constraints $constraints"
read_sdc -read_dir /opt/signoff $constraints

# Take port budgets from the registers
# The budgets count from the mean clock at the registers, so the estimated
# tree depth must not be added to them.
set_clock_latency 0 [all_clocks]

# Effort of the build: medium unless SYNTH_EFFORT names another
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
    set effort $env(SYNTH_EFFORT)
} else {
    set effort medium
}
puts "synth: synthesizing at effort $effort"
synthesize -effort $effort

# Write netlist and reports
write_netlist $output/synth.v
write_register_record $output/registers.tsv
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_estimate > $output/estimate.txt
report_checks -path_count 10 > $output/timing.txt
report_check_types > $output/electrical.txt

# Count cells by kind and threshold
set total 0
set buffers 0
set ties 0
set slvt 0
set area 0.0
set slvt_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || $master eq "assens_tile"} {
        continue
    }
    set cell_area [get_property $cell area]
    incr total
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
    if {[string match TIE* $master]} {
        incr ties
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $cell_area}]
    }
}
set registers 0
foreach cell [all_registers -cells] {
    if {![string match fakeram* [get_property $cell ref_name]]} {
        incr registers
    }
}
# Take the worst path of the layout estimate
set estimate_file [open $output/estimate.txt]
set estimated_slack ""
set latest_path ""
foreach {match from to slack} [regexp -all -inline {Path from (\S+) to (\S+): [^\n]*slack (-?[0-9.]+)} [read $estimate_file]] {
    if {$estimated_slack eq "" || $slack < $estimated_slack} {
        set estimated_slack $slack
        set latest_path "$from -> $to"
    }
}
close $estimate_file

set summary [join [list \
    "level $level" \
    "thresholds [join $thresholds { }]" \
    "cells $total" \
    "cells_without_buffers_and_ties [expr {$total - $buffers - $ties}]" \
    "buffers $buffers" \
    "ties $ties" \
    "registers $registers" \
    [format "area_um2 %.1f" $area] \
    [format "slvt_cells_pct %.1f" [expr {$total ? 100.0 * $slvt / $total : 0}]] \
    [format "slvt_area_pct %.1f" [expr {$area > 0 ? 100.0 * $slvt_area / $area : 0}]] \
    "estimated_setup_slack_ps $estimated_slack" \
    "latest_path $latest_path" \
    [format "ideal_setup_slack_ps %.1f" [worst_slack -max]]] \n]
set summary_file [open $output/summary.txt w]
puts $summary_file $summary
close $summary_file
puts "synth: done\n$summary"
