# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/arrival.tcl
source flow/common/port_leaves.tcl
source flow/common/block_clocks.tcl
source flow/common/signoff_rc.tcl
source flow/common/hold_trim.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# Each round extracts the routed wires, repairs on them and routes the
# changed nets again. Repair works on the extracted wires of the nets it
# keeps, and the nets it touches are routed afresh, so a second round
# mends what the first round's new wires took back. Rounds stop early once
# the extracted slack is met.
set round_figures {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    # Extracted wires

    extract_signoff_rc $build_dir/eco_before.spef

    set hold_corner [lindex $corners end]
    report_checks -path_delay max -group_path_count 20 -corner $setup_corner > $report_dir/eco_before_setup_$round.rpt
    report_checks -path_delay min -group_path_count 20 -corner $hold_corner > $report_dir/eco_before_hold_$round.rpt
    set before [list [sta::worst_slack -max] [sta::total_negative_slack -max] \
                     [sta::worst_slack -min] [sta::total_negative_slack -min]]
    lappend round_figures [list $round extracted_before {*}$before]
    # Slew counts with the scan enable free, as sign-off times its tree.
    set slew_misses 0
    with_free_scan_enable {
        set slew_misses [sta::max_slew_violation_count]
    }
    lappend round_figures [list $round slew_violations $slew_misses]
    # A level may ask for hold above 0 before the rounds stop
    # (eco_hold_target, ps), where timing across the levels reads hold
    # worse than the level alone.
    set hold_target [expr {[info exists eco_hold_target] ? $eco_hold_target : 0.0}]
    if {$round > 1 && [lindex $before 0] >= 0 && [lindex $before 2] >= $hold_target && $slew_misses == 0} {
        break
    }

    # Repair

    foreach {layer adjustment} $grt_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The tree was balanced on estimated wires. Routed, long clock wires run on
    # upper layers and reach far leaves sooner than estimated, so port registers
    # there drift from the mean. Their leaves are balanced again on the
    # extracted wires, by delay buffers and driver sizes only, so that every
    # change is a new or resized cell whose nets are routed again below.
    if {[llength $::env(LEVEL_BLOCKS)]} {
        tune_block_delays $report_dir/eco_block_clocks_$round.rpt
    }
    balance_port_leaves {} $report_dir/eco_port_leaves_$round.rpt 0 0 eco${round}_

    with_free_scan_enable {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_margin
    # Hold buffers keep the setup margin, so that they take no path that the
    # setup pass just closed.
    with_hold_cells {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    }

    # Hold buffers on port inputs can take back setup that the first pass gave.
    repair_timing -setup -setup_margin $setup_margin
    if {[info exists hold_trim_ladder]} {
        trim_hold_cells $report_dir/eco_hold_trim_$round.rpt
    }

    # Placement of changed cells

    # Cells that kept their master are locked while the new and resized ones
    # are legalized, so that the routed neighbourhood stays where it is.
    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The wires of every net on a changed cell are removed, so that the router
    # draws them again.
    set rerouted {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    dict for {name net} $rerouted {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: round $round, [llength $changed] new or resized cells, [dict size $rerouted] nets to route again"
    lappend round_figures [list $round changed_cells [llength $changed]] [list $round rerouted_nets [dict size $rerouted]]

    # Route

    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_$round.rpt

    lassign $route_layers bottom_layer top_layer
    detailed_route -output_drc $report_dir/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_iterations -verbose 1

    set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
}

# ============================================================================
# Closing swaps
# ============================================================================

# The last round's routing can leave a few endpoints short, and no round is
# left to see them. Each capture register within the swap margin at the
# setup corner takes the next faster threshold flavor of its own cell, which
# has the same footprint and pins, so no wire changes. A swap that breaks
# hold is taken back.
set swap_figures {}
if {[info exists eco_swap_margin]} {
    extract_signoff_rc $build_dir/eco_before.spef
    set faster {_R _L _L _SL}
    set swaps 0
    set kept 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $eco_swap_margin -corner $setup_corner] {
        set pin  [get_property $path endpoint]
        set cell [get_cells -of_objects $pin]
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t)(_R|_L)$} $master -> stem flavor]} {
            continue
        }
        set other ${stem}[dict get $faster $flavor]
        set before [get_property $pin slack_max]
        set hold_before [sta::worst_slack -min]
        replace_cell $cell $other
        set hold_after [sta::worst_slack -min]
        if {[get_property $pin slack_min] < 0 || [get_property $pin slack_max] <= $before ||
            ($hold_after < 0 && $hold_after < $hold_before)} {
            replace_cell $cell $master
            incr kept
            puts "eco: [get_full_name $cell] kept as $master"
        } else {
            incr swaps
            puts [format "eco: %s %s -> %s, setup %.1f -> %.1f ps" [get_full_name $cell] $master $other \
                      $before [get_property $pin slack_max]]
        }
    }
    lappend swap_figures [list flavor_swaps $swaps] [list flavor_swaps_taken_back $kept]
}

# ============================================================================
# Reports
# ============================================================================

report_stage 0
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set channel [open $report_dir/eco_drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[string match "*violation type*" $line]} {
            incr markers
        }
    }
    close $channel
}
set channel [open $report_dir/eco.rpt a]
foreach entry $round_figures {
    set values [lassign $entry round name]
    if {[llength $values] > 1} {
        puts $channel [format "%-22s %.1f %.1f %.1f %.1f" ${name}_$round {*}$values]
    } else {
        puts $channel [format "%-22s %d" ${name}_$round {*}$values]
    }
}
foreach entry $swap_figures {
    puts $channel [format "%-22s %d" {*}$entry]
}
puts $channel [format "%-22s %d" drc_markers $markers]
puts $channel [format "%-22s %d" antenna_violations $antenna_violations]
close $channel

save_checkpoint
