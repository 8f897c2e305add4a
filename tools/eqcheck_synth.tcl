# The flow's own synthesis script, with the inner stages kept as hints for the equivalence check. The stages do not
# change the netlist, and eqcheck.mk holds the netlist of this run to the flow's.
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize -stages $::env(EQUIVALENCE_STAGES) {*}$args
}
source tools/synth.tcl
