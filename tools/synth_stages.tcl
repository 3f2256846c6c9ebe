# The flow's synthesis again, with the inner stages that the equivalence checker reads
# Words: the stages folder, then those of synth.tcl.
lassign $argv stages
set argv [lrange $argv 1 end]

# The stages do not change the netlist, so the run must give the flow's netlist byte for byte.
rename synthesize synthesize_plain
proc synthesize { args } {
  synthesize_plain -stages $::stages {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
