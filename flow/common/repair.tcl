# ============================================================================
# repair.tcl : port buffers, design rules and setup repair at SS
# ============================================================================

source flow/common/setup.tcl

estimate_parasitics -placement

# Port buffers, slew, capacitance and fanout
with_free_scan_enable {
    buffer_ports -inputs -outputs
    repair_design
}

# Setup
# The slow corner binds setup. Pin swaps and rebuilt logic cones are
# allowed, because the slice's deep datapath stages lose about 100 ps at SS
# without them. The equivalence proof takes longer for it.
repair_timing -setup

estimate_parasitics -placement
report_stage
save_checkpoint
