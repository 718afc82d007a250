# Synthesis with proof hints

# Wrap synthesize so that synth.tcl leaves its stage files for the prover
# while its netlist stays the one that the layout reads.
set stages_dir [file join [lindex $argv 2] stages]
rename synthesize synthesize_without_stages
proc synthesize {args} {
    puts "synth: keeping stage files in $::stages_dir"
    synthesize_without_stages -stages $::stages_dir {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
