# ============================================================================
# gplace.tcl : global placement
# ============================================================================

source flow/common/setup.tcl

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage
save_checkpoint
