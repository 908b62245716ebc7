# ============================================================================
# extract_rc.tcl : OpenROAD extraction of a routed DEF to SPEF
# ============================================================================

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF has no via resistance, so the platform's values are
# set on the cut layers.
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(EXTRACT_CUTS) {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
