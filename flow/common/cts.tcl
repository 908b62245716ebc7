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

# Each macro gets a leaf buffer of its own, beside its clock pins, driven
# from the net that feeds the nearest register leaf. Hung on the leaf
# itself, a macro pin and its long wire slowed that leaf's edge past 130 ps
# and clocked its registers and the macro some 60 ps and 130 ps late.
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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_place {net} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        set box [[$driver getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

set macro_pins {}
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    dict lappend macro_pins [list [[$iterm getInst] getName] $root_name] $iterm
}

set joined {}
dict for {key iterms} $macro_pins {
    lassign $key inst_name root_name
    set inst [$block findInst $inst_name]
    set leaves [tree_leaves [$block findNet $root_name]]
    set pin_box [[lindex $iterms 0] getBBox]
    set pin_place [list [$pin_box xCenter] [$pin_box yCenter]]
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
        error "cts: no leaf of the $root_name tree for $inst_name"
    }

    # Parent of the leaf, where the leaf's driver is a buffer
    set feed $best
    set driver [net_driver $best]
    if {$driver ne ""} {
        set leaf_master [[[$driver getInst] getMaster] getName]
        if {[string match BUF* $leaf_master]} {
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set feed [$input getNet]
                }
            }
        }
    }
    foreach iterm $iterms {
        $iterm connect $feed
    }

    # Buffer just outside the macro edge that holds the pins
    set macro_box [$inst getBBox]
    set x [lindex $pin_place 0]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        set x [expr {[$macro_box xMin] - 2 * $dbu}]
    } else {
        set x [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    set load_pins {}
    foreach iterm $iterms {
        lappend load_pins [get_pins $inst_name/[[$iterm getMTerm] getName]]
    }
    set macro_label [regsub -all {[^A-Za-z0-9]+} $inst_name _]
    insert_buffer -buffer_cell $cts_macro_buffer -load_pins $load_pins \
        -location [list [expr {$x / double($dbu)}] [expr {[lindex $pin_place 1] / double($dbu)}]] \
        -buffer_name ${macro_label}_clock -net_name ${macro_label}_clock
    foreach iterm $iterms {
        lappend joined [format "%-44s %-6s %-28s %7.1f um" $inst_name [[$iterm getMTerm] getName] \
                            [$feed getName] [expr {$best_distance / double($dbu)}]]
    }
}
set channel [open $report_dir/cts_macro_clocks.rpt w]
puts $channel [join $joined \n]
close $channel

# ============================================================================
# Port registers against the mean arrival
# ============================================================================

# The port budgets count from the mean clock arrival, and sign-off holds
# every register on a port path within 30 ps of it. A leaf whose port
# registers are early by more than port_leaf_tolerance gets a delay buffer
# ahead of its driver, which moves the whole leaf later. A late leaf gets
# the largest tree buffer as its driver, and then its driver moves one level
# up the tree. The macros' own clock buffers are balanced in the same way.
proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && $early ne "---"} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# The leaf driver's input moves one level up the tree, to the net that
# feeds its parent buffer.
proc lift_leaf {driver} {
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
        }
    }
    if {$input eq ""} {
        return kept
    }
    set parent [net_driver [$input getNet]]
    if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
        return kept
    }
    foreach iterm [[$parent getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set grandparent [$iterm getNet]
            $input disconnect
            $input connect $grandparent
            return "lifted to [$grandparent getName]"
        }
    }
    return kept
}

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources} {
        lappend data_inputs $port
    }
}
set port_cells {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
        dict set port_cells [get_full_name $cell] 1
    }
}

set channel [open $report_dir/cts_port_leaves.rpt w]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set leaf_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![dict exists $port_cells [get_full_name $cell]] || [get_property $cell is_macro]} {
            continue
        }
        dict lappend leaf_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {key iterms} $macro_pins {
        foreach iterm $iterms {
            set pin [get_pins [lindex $key 0]/[[$iterm getMTerm] getName]]
            dict lappend leaf_pins [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    for {set pass 0} {$pass < $port_leaf_passes} {incr pass} {
        estimate_parasitics -placement
        set mean [mean_arrival $clock $setup_corner]
        if {$mean eq ""} {
            break
        }
        set delayed 0
        dict for {leaf_name pins} $leaf_pins {
            set earliest ""
            set latest ""
            foreach pin $pins {
                set time [pin_arrival $pin $clock_name $setup_corner]
                if {$time eq ""} {
                    continue
                }
                set offset [expr {$time - $mean}]
                if {$earliest eq "" || $offset < $earliest} {
                    set earliest $offset
                }
                if {$latest eq "" || $offset > $latest} {
                    set latest $offset
                }
            }
            set driver [net_driver [$block findNet $leaf_name]]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            if {$latest ne "" && $latest > $port_leaf_tolerance} {
                if {[[[$driver getInst] getMaster] getName] ne $cts_root_buffer} {
                    [$driver getInst] swapMaster [[ord::get_db] findMaster $cts_root_buffer]
                    set action "driver $cts_root_buffer"
                } else {
                    set action [lift_leaf $driver]
                }
                puts $channel [format "%-8s %-36s late  %6.1f ps, %s in pass %d" $clock_name $leaf_name $latest $action $pass]
                if {$action ne "kept"} {
                    incr delayed
                }
                continue
            }
            if {$earliest eq "" || $earliest >= -$port_leaf_tolerance || $latest > $port_leaf_tolerance} {
                continue
            }
            set driver_name [[$driver getInst] getName]
            set input ""
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [get_pins $driver_name/[[$iterm getMTerm] getName]]
                }
            }
            set box [[$driver getInst] getBBox]
            set label [regsub -all {[^A-Za-z0-9]+} $leaf_name _]
            insert_buffer -buffer_cell $cts_delay_buffer -load_pins $input \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name ${label}_delay_$pass -net_name ${label}_delay_$pass
            puts $channel [format "%-8s %-36s early %6.1f ps, delayed in pass %d" $clock_name $leaf_name $earliest $pass]
            incr delayed
        }
        if {!$delayed} {
            break
        }
    }
}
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

with_free_scan_enable {
    repair_design
}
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
