# ============================================================================
# grt.tcl : global route and congestion report
# ============================================================================

source flow/common/setup.tcl

foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is reported, not refused, so that the congestion map is written.
global_route -congestion_report_file $report_dir/grt_congestion.rpt -allow_congestion -verbose

# Congestion by place
# Each gcell edge over capacity is counted at the macro exits (within 10 um
# of a macro), at the pin edge (within 10 um of a pin) or elsewhere.
set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set reach [expr {10 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc near_any {x y boxes reach} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
            return 1
        }
    }
    return 0
}

set tally {macro_exits {0 0} pin_edge {0 0} elsewhere {0 0}}
set channel [open $report_dir/grt_congestion.rpt]
set over 0
while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> over]} {
        continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set x [expr {($x0 + $x1) / 2 * $dbu}]
        set y [expr {($y0 + $y1) / 2 * $dbu}]
        if {[near_any $x $y $macro_boxes $reach]} {
            set place macro_exits
        } elseif {[near_any $x $y $pin_boxes $reach]} {
            set place pin_edge
        } else {
            set place elsewhere
        }
        lassign [dict get $tally $place] edges tracks
        dict set tally $place [list [incr edges] [incr tracks $over]]
    }
}
close $channel
set channel [open $report_dir/grt_places.rpt w]
dict for {place counts} $tally {
    puts $channel [format "%-12s %5d gcell edges over capacity by %5d tracks" $place {*}$counts]
}
close $channel

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -corner $setup_corner > $report_dir/grt_paths.rpt

report_stage
save_checkpoint
