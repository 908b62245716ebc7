# ============================================================================
# final.tcl : fill, checks, final views and sign-off timing
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/signoff_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $fill_cells

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose

# ============================================================================
# Row fill and tap reach
# ============================================================================

# Every row segment must be covered from end to end. Every cell must have a
# tap within tap_reach, measured between cell edges, along each of its two
# wells, and a well is shared with the row on its other side.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells {}
set well_taps {}
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    if {[string match TAPCELL* [$master getName]]} {
        dict lappend well_taps [$box yMin] [list [$box xMin] [$box xMax]]
        dict lappend well_taps [$box yMax] [list [$box xMin] [$box xMax]]
    } elseif {![$master isFiller]} {
        lappend logic_cells [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}

set gaps {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set covered [$row_box xMin]
    if {![dict exists $row_cells [$row_box yMin]]} {
        lappend gaps "[$row getName] empty"
        continue
    }
    foreach cell [lsort -integer -index 0 [dict get $row_cells [$row_box yMin]]] {
        lassign $cell x0 x1
        if {$x1 <= [$row_box xMin] || $x0 >= [$row_box xMax]} {
            continue
        }
        if {$x0 - $covered >= $site_width} {
            lappend gaps [format "%s at x %.3f, %.3f um" [$row getName] \
                              [expr {$covered / double($dbu)}] [expr {($x0 - $covered) / double($dbu)}]]
        }
        set covered [expr {max($covered, $x1)}]
    }
    if {[$row_box xMax] - $covered >= $site_width} {
        lappend gaps [format "%s at x %.3f, %.3f um" [$row getName] \
                          [expr {$covered / double($dbu)}] [expr {([$row_box xMax] - $covered) / double($dbu)}]]
    }
}

set far_cells 0
set reach [expr {$tap_reach * $dbu}]
foreach cell $logic_cells {
    lassign $cell x0 x1 y0 y1
    foreach edge [list $y0 $y1] {
        set near 0
        if {[dict exists $well_taps $edge]} {
            foreach tap [dict get $well_taps $edge] {
                lassign $tap t0 t1
                if {max($t0 - $x1, $x0 - $t1) <= $reach} {
                    set near 1
                    break
                }
            }
        }
        if {!$near} {
            incr far_cells
            break
        }
    }
}

set channel [open $report_dir/final_fill_taps.rpt w]
puts $channel [format "%-22s %d" rows [llength [$block getRows]]]
puts $channel [format "%-22s %d" unfilled_gaps [llength $gaps]]
puts $channel [format "%-22s %d" cells_beyond_tap_reach $far_cells]
foreach gap [lrange $gaps 0 49] {
    puts $channel "  gap $gap"
}
close $channel

# ============================================================================
# Routing checks
# ============================================================================

# Unrouted signal nets: two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set channel [open $report_dir/final_unrouted.rpt w]
puts $channel [join $unrouted \n]
close $channel

set antenna_violations [check_antennas -report_file $report_dir/final_antenna.rpt]

# Router markers from the report of the stage that routed last. Run 23's
# top counted the route stage's report alone and read 0, while its ECO's
# last detailed route had left 611.
set drc_report $report_dir/[expr {$previous eq "eco" ? "eco_drc.rpt" : "route_drc.rpt"}]
if {![file exists $drc_report]} {
    error "final: no router report $drc_report"
}
set markers 0
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
}
close $channel

# ============================================================================
# Final views
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
save_checkpoint

# ============================================================================
# Sign-off timing
# ============================================================================

if {[info exists power_layer_rc]} {
    foreach {layer resistance} $power_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1.5e-01
    }
}

set hold_corner [lindex $corners end]
# The wires are extracted as sign-off extracts them, and read for each corner.
extract_signoff_rc $build_dir/final.spef

# The mode's constraints are read again on the extracted design, so that
# the register nearest the mean arrival is chosen on real wires.
source constraints/$level/func.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 30 -fields {slew cap input_pins fanout} \
    -corner $setup_corner > $report_dir/final_setup_$setup_corner.rpt
report_checks -path_delay min -group_path_count 30 -fields {slew cap input_pins fanout} \
    -corner $hold_corner > $report_dir/final_hold_$hold_corner.rpt
report_checks -path_delay max -group_path_count 300 -format end -corner $setup_corner \
    > $report_dir/final_endpoints.rpt
report_clock_skew -corner $setup_corner > $report_dir/final_skew.rpt
report_clock_skew -corner $hold_corner >> $report_dir/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt

# Slew with the scan enable free
# Sign-off judges the enable's tree in both modes, where the timer here
# would see only a constant.
unset_case_analysis [get_ports $scan_enable]
set slew_violations 0
foreach corner $corners {
    with_output_to_variable text [list report_check_types -max_slew -violators -corner $corner]
    set channel [open $report_dir/final_slew_$corner.rpt w]
    puts $channel $text
    close $channel
    incr slew_violations [regexp -all {\(VIOLATED\)} $text]
}
source constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Port registers against the mean arrival
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, so
# the registers on port paths must be clocked close to that mean at every
# corner. Macros and clock gates are no sinks of the tree and are left out.
proc mid_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && $early ne "---"} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
set port_cells {}
set ends [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]]
foreach pin $ends {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
        dict set port_cells [get_full_name $cell] 1
    }
}

set port_skew_limit   30.0
set worst_port_offset 0.0
set channel [open $report_dir/final_port_registers.rpt w]
puts $channel [format "%-8s %-6s %8s %8s %10s %12s %8s" clock corner sinks mean port_regs worst_offset beyond]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lappend sinks [list $pin $cell_name]
    }
    foreach corner $corners {
        set total 0.0
        set count 0
        set times {}
        foreach sink $sinks {
            lassign $sink pin cell_name
            set time [mid_arrival $pin $clock_name $corner]
            if {$time ne ""} {
                dict set times $cell_name $time
                set total [expr {$total + $time}]
                incr count
            }
        }
        if {!$count} {
            continue
        }
        set mean [expr {$total / $count}]
        set limit [expr {min(0.05 * [get_property $clock period], $port_skew_limit)}]
        set worst 0.0
        set beyond 0
        set ports 0
        dict for {cell_name time} $times {
            if {![dict exists $port_cells $cell_name]} {
                continue
            }
            incr ports
            set offset [expr {abs($time - $mean)}]
            set worst [expr {max($worst, $offset)}]
            if {$offset > $limit} {
                incr beyond
            }
        }
        set worst_port_offset [expr {max($worst_port_offset, $worst)}]
        puts $channel [format "%-8s %-6s %8d %8.1f %10d %12.1f %8d" $clock_name $corner $count $mean $ports $worst $beyond]
    }
}
close $channel

report_stage
set channel [open $report_dir/final.rpt a]
puts $channel [format "%-22s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $channel [format "%-22s %.1f" hold_tns_ps [sta::total_negative_slack -min]]
puts $channel [format "%-22s %d" drc_markers $markers]
puts $channel [format "%-22s %d" unrouted_nets [llength $unrouted]]
puts $channel [format "%-22s %d" antenna_violations $antenna_violations]
puts $channel [format "%-22s %d" unfilled_gaps [llength $gaps]]
puts $channel [format "%-22s %d" cells_beyond_tap_reach $far_cells]
puts $channel [format "%-22s %.1f" port_register_offset_ps $worst_port_offset]
puts $channel [format "%-22s %d" slew_violations $slew_violations]
close $channel

set channel [open $report_dir/final.rpt]
puts [read $channel]
close $channel
