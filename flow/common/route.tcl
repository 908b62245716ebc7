# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

# The design has its tree, so the mode's constraints count the port
# budgets from the mean clock arrival.
set ::clock_tree_built 1
source flow/common/setup.tcl
set_propagated_clock [all_clocks]

# ============================================================================
# Global route
# ============================================================================

# Same layer adjustments as the grt stage
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -corner $setup_corner > $report_dir/route_grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -corner [lindex $corners end] > $report_dir/route_grt_hold_paths.rpt

# ============================================================================
# Antennas
# ============================================================================

set antenna_violations [check_antennas -report_file $report_dir/route_antenna_grt.rpt]
if {$antenna_violations} {
    repair_antennas -iterations 5 -ratio_margin 30
}

# ============================================================================
# Detailed route
# ============================================================================

lassign $route_layers bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -verbose 1

set antenna_violations [check_antennas -report_file $report_dir/route_antenna.rpt]

# ============================================================================
# Reports
# ============================================================================

report_stage 0

# Router markers are counted from the report, one per violation type line
# with its bounding box.
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set channel [open $report_dir/route_drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[string match "*violation type*" $line]} {
            incr markers
        }
    }
    close $channel
}
set channel [open $report_dir/route.rpt a]
puts $channel [format "%-22s %d" drc_markers $markers]
puts $channel [format "%-22s %d" antenna_violations $antenna_violations]
close $channel
puts "route: $markers router markers, $antenna_violations antenna violations"

save_checkpoint
