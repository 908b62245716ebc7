# ============================================================================
# equiv_stages.tcl : synthesis rerun that keeps its stages for eqcheck
# ============================================================================

# The flow's own script runs unchanged, and only synthesize gains -stages.
# The stages do not change the netlist, so the run repeats the layout's
# starting netlist byte for byte when the sources are the same.
rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow -stages $::env(STAGES_DIR) {*}$args
}

source tools/synth.tcl
