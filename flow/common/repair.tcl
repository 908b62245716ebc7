# ============================================================================
# repair.tcl : port buffers, design rules and setup repair at SS
# ============================================================================

source flow/common/setup.tcl

estimate_parasitics -placement

# Port buffers
# Every port that switches gets a buffer. The scan enable is under case
# analysis, which buffer_ports passes over; repair_design -case_ports builds
# its tree.
buffer_ports -inputs -outputs

# Slew, capacitance and fanout
repair_design -case_ports

# Setup
# The slow corner binds setup. Pin swaps and rebuilt logic cones are
# allowed, because the slice's deep datapath stages lose about 100 ps at SS
# without them. The equivalence proof takes longer for it.
repair_timing -setup

estimate_parasitics -placement
report_stage
save_checkpoint
