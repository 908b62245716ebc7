# ============================================================================
# cts.tcl : clock tree, macro clock pins and timing repair
# ============================================================================

source flow/common/setup.tcl

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

estimate_parasitics -placement

# ============================================================================
# Macro clock pins
# ============================================================================

# The SRAMs' clock pins are taken off the clock nets before the tree is
# built and joined to the register tree after it. Left on, the tree builder
# gives them a macro tree of their own, which is clocked far from the
# registers around them and costs thousands of hold buffers.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend clock_nets [[$bterm getNet] getName]
        }
    }
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(LEVEL_MACROS)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in $clock_nets} {
            lappend macro_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock nets"

# ============================================================================
# Tree
# ============================================================================

set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

clock_tree_synthesis -repair_clock_nets

# A clock of a few registers can be left without a tree, with its
# registers on the port's net, which sign-off refuses. Such a clock gets
# one buffer at its port.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        set direct 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
                incr direct
            }
        }
        if {$direct} {
            puts "cts: [get_name $clock] has $direct registers on its port net, one buffer added"
            insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$net getName]] \
                -buffer_name [get_name $clock]_tree_root -net_name [get_name $clock]_tree
        }
    }
}

# ============================================================================
# Clock families
# ============================================================================

# Clocks of one family that enter on ports of their own get trees of their
# own, whose latencies can differ by hundreds of ps (axi_clk against a clk
# tree balanced to the slices' insertion delay). The earlier clock is
# delayed at its port by a chain of buffers until its mean arrival at SS is
# within clock_balance_tolerance of the latest clock's.
proc mean_arrival {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\([get_name $clock] \\^\\) r (\\S+):(\\S+)" $text -> early late] && $early ne "---"} {
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : ""}]
}

estimate_parasitics -placement
set latest 0.0
set means {}
foreach clock [all_clocks] {
    set mean [mean_arrival $clock $setup_corner]
    if {$mean ne ""} {
        dict set means [get_name $clock] $mean
        set latest [expr {max($latest, $mean)}]
    }
}

set channel [open $report_dir/cts_clock_balance.rpt w]
dict for {clock_name mean} $means {
    set clock [get_clocks $clock_name]
    set bterm [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set box [$bterm getBBox]
    set inserted 0
    while {$latest - $mean > $clock_balance_tolerance && $inserted < $clock_balance_buffers} {
        insert_buffer -buffer_cell $cts_delay_buffer -net [get_nets [[$bterm getNet] getName]] \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -buffer_name ${clock_name}_delay_$inserted -net_name ${clock_name}_delay_$inserted
        incr inserted
        estimate_parasitics -placement
        set mean [mean_arrival $clock $setup_corner]
    }
    puts $channel [format "%-10s %4d buffers  mean arrival %7.1f ps  latest %7.1f ps" $clock_name $inserted $mean $latest]
}
close $channel

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Each pin joins the leaf net whose driver is nearest to it, among the nets
# of the tree that clock registers through an even number of inversions.
proc tree_leaves {root_net} {
    set leaves {}
    set frontier [list [list $root_net 0]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inverted
            set clocks_registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set name   [$master getName]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential] && ![string match ICG* $name]} {
                    set clocks_registers 1
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [expr {$inverted ^ [string match *INV* $name]}]]
                        }
                    }
                }
            }
            if {$clocks_registers && !$inverted} {
                lappend leaves $net
            }
        }
        set frontier $next
    }
    return $leaves
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [$box xCenter] [$box yCenter]]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

set joined {}
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    set leaves [tree_leaves [$block findNet $root_name]]
    set box [[$iterm getInst] getBBox]
    set pin_place [list [$box xCenter] [$box yCenter]]
    if {[$iterm getBBox] ne "NULL"} {
        set pin_box [$iterm getBBox]
        set pin_place [list [$pin_box xCenter] [$pin_box yCenter]]
    }
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [driver_place $leaf] x y
        set distance [expr {abs($x - [lindex $pin_place 0]) + abs($y - [lindex $pin_place 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of the $root_name tree for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    lappend joined [format "%-44s %-6s %-28s %7.1f um" [[$iterm getInst] getName] \
                        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
set channel [open $report_dir/cts_macro_clocks.rpt w]
puts $channel [join $joined \n]
close $channel

# ============================================================================
# Constraints on the built tree
# ============================================================================

# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree does, so the mode's constraints are read
# again.
set mode_sdc constraints/$level/func.sdc
set ::clock_tree_built 1
estimate_parasitics -placement
source $mode_sdc
set_propagated_clock [all_clocks]

report_clock_skew -corner $setup_corner > $report_dir/cts_skew_before_repair.rpt
report_checks -path_delay max -corner $setup_corner > $report_dir/cts_before_repair.rpt

# ============================================================================
# Setup and hold repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

set hold_corner [lindex $corners end]
report_clock_skew -corner $setup_corner > $report_dir/cts_skew.rpt
report_clock_skew -corner $hold_corner >> $report_dir/cts_skew.rpt
report_clock_latency -corner $setup_corner > $report_dir/cts_latency.rpt
report_clock_latency -corner $hold_corner >> $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
    -corner $setup_corner > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} \
    -corner $hold_corner > $report_dir/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt

report_stage
set channel [open $report_dir/cts.rpt a]
puts $channel [format "%-22s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $channel [format "%-22s %.1f" hold_tns_ps [sta::total_negative_slack -min]]
close $channel
save_checkpoint
