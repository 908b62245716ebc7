# ============================================================================
# place.tcl : detailed placement and placed timing
# ============================================================================

source flow/common/setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# Placed timing at the slow corner
report_checks -path_delay max -group_path_count 30 -fields {slew cap input_pins fanout} \
    -corner $setup_corner > $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -corner $setup_corner \
    > $report_dir/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
check_setup -verbose > $report_dir/place_check_setup.rpt

# Supply connectivity
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "place: $net grid is not connected"
    }
}

report_stage
save_checkpoint
