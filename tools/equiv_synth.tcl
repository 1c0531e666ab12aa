# Synthesis of one level as tools/synth.tcl runs it, keeping the inner stages
# that guide the equivalence check

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
