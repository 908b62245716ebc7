# ============================================================================
# cts.tcl : clock tree, macro clock pins and timing repair
# ============================================================================

source flow/common/setup.tcl
source flow/common/arrival.tcl
source flow/common/port_leaves.tcl
source flow/common/block_clocks.tcl
source flow/common/restitch.tcl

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

# Loads of a net, as instances
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# Tree buffers left without loads are removed, up to the root.
proc remove_empty_buffers {channel} {
    global block
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match clkbuf_* $name]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[llength [net_loads $net]]} {
                continue
            }
            [$inst findITerm A] disconnect
            $output disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            puts $channel [format "%-28s removed" $name]
            set removed 1
        }
    }
}

# A tree buffer can stand far off the way from an ancestor one or two
# levels above its parent. Such a buffer is driven from the nearest of
# those ancestors whose way through the tree is longer than the direct one
# by more than cts_detour_limit, and buffers left without loads are
# removed. The leaves that become early are delayed with the other port
# leaves below.
if {[info exists cts_detour_limit]} {
    set channel [open $report_dir/cts_detours.rpt w]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [$inst findITerm A] eq "NULL"} {
            continue
        }
        set input [$inst findITerm A]
        lassign [$inst getLocation] x y
        set path 0
        set node $inst
        for {set up 1} {$up <= 3} {incr up} {
            set net [[$node findITerm A] getNet]
            set driver [net_driver $net]
            if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
                break
            }
            set ancestor [$driver getInst]
            lassign [$node getLocation] node_x node_y
            lassign [$ancestor getLocation] ancestor_x ancestor_y
            set path [expr {$path + abs($node_x - $ancestor_x) + abs($node_y - $ancestor_y)}]
            set direct [expr {abs($x - $ancestor_x) + abs($y - $ancestor_y)}]
            set detour [expr {($path - $direct) / double($dbu)}]
            if {$up > 1 && $detour > $cts_detour_limit} {
                $input disconnect
                $input connect [[$ancestor findITerm Y] getNet]
                puts $channel [format "%-28s to %-24s %d levels up, detour %6.1f um" [$inst getName] [$ancestor getName] $up $detour]
                break
            }
            set node $ancestor
        }
    }
    remove_empty_buffers $channel
    close $channel
}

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
# This level's registers against its blocks
# ============================================================================

# Kinds of sinks below a clock net: hardened blocks, registers
proc clock_subtree_kinds {net} {
    set blocks 0
    set registers 0
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock]} {
                    set blocks 1
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
                    set output [[$iterm getInst] findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } elseif {[$master isSequential]} {
                    set registers 1
                }
            }
        }
        set frontier $next
    }
    return [list $blocks $registers]
}

# Inputs below a clock net that lead to this level's registers alone
proc register_branches {net} {
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
            lappend branches $iterm
            continue
        }
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        lassign [clock_subtree_kinds [$output getNet]] blocks registers
        if {!$blocks} {
            lappend branches $iterm
        } elseif {$registers} {
            lappend branches {*}[register_branches [$output getNet]]
        }
    }
    return $branches
}

# A block's clock pin is reached no sooner than its wire from the trunk
# allows. Where the blocks' registers, most of the design's, come later
# than this level's own by more than block_balance_tolerance, every branch
# that leads to this level's registers alone gets delay cells at its input
# until this level's mean is within that tolerance of the latest block.
# Port budgets and flat timing count from the mean over both levels, which
# the blocks' registers set. The earlier blocks are delayed below.
set channel [open $report_dir/cts_register_delay.rpt w]
foreach clock_name [lsort -unique [concat {*}[lmap block_master $::env(LEVEL_BLOCKS) {
        dict keys [read_block_insertion $block_master $setup_corner]}]]] {
    estimate_parasitics -placement
    set latest ""
    foreach block_master $::env(LEVEL_BLOCKS) {
        set insertion [read_block_insertion $block_master $setup_corner]
        if {![dict exists $insertion $clock_name]} {
            continue
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $block_master} {
                continue
            }
            set arrival [expr {[pin_arrival [get_pins [$inst getName]/$clock_name] $clock_name $setup_corner] \
                                   + [dict get $insertion $clock_name]}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    set root [$block findNet [get_full_name [get_nets -of_objects [lindex [get_property [get_clocks $clock_name] sources] 0]]]]
    set branches [register_branches $root]
    set level_mean [mean_arrival [get_clocks $clock_name] $setup_corner]
    set start $level_mean
    set inserted 0
    while {$latest ne "" && $latest - $level_mean > $block_balance_tolerance && $inserted < $block_balance_buffers} {
        set index 0
        foreach branch $branches {
            set pin [get_pins [[$branch getInst] getName]/[[$branch getMTerm] getName]]
            set name ${clock_name}_registers_delay_${inserted}_$index
            lassign [[$branch getInst] getLocation] x y
            insert_buffer -buffer_cell $cts_delay_buffer -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $name -net_name $name
            incr index
        }
        estimate_parasitics -placement
        set level_mean [mean_arrival [get_clocks $clock_name] $setup_corner]
        incr inserted
    }
    puts $channel [format "%-8s %d branches  %2d delay cells each  mean %7.1f -> %7.1f ps  latest block %7.1f ps" \
                       $clock_name [llength $branches] $inserted $start $level_mean [expr {$latest eq "" ? 0 : $latest}]]
}
close $channel

# ============================================================================
# Clock families
# ============================================================================

# Clocks of one family that enter on ports of their own get trees of their
# own, whose latencies can differ by hundreds of ps (axi_clk against a clk
# tree balanced to the slices' insertion delay). The earlier clock is
# delayed at its port by a chain of buffers until its mean arrival at SS is
# within clock_balance_tolerance of the latest clock's.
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
# Hardened blocks against the mean arrival
# ============================================================================

# The tree builder balances a block's clock pin against the latest register
# inside it, the view's max_clock_tree_path, which clocks the block's
# registers on average well ahead of this level's own. Port budgets and flat
# timing count from the mean over both levels, so each block's clock pin is
# delayed until its registers' mean arrival, the pin's arrival plus the
# mean insertion delay that its abstract records, lies within
# block_balance_tolerance of this level's mean.
set level_means {}
set channel [open $report_dir/cts_block_clocks.rpt w]
foreach block_master $::env(LEVEL_BLOCKS) {
    set insertion [read_block_insertion $block_master $setup_corner]

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} {
            continue
        }
        dict for {clock_name block_mean} $insertion {
            set pin [get_pins [$inst getName]/$clock_name]
            set iterm [$inst findITerm $clock_name]
            set box [$iterm getBBox]
            if {![dict exists $level_means $clock_name]} {
                estimate_parasitics -placement
                dict set level_means $clock_name [mean_arrival [get_clocks $clock_name] $setup_corner]
            }
            set level_mean [dict get $level_means $clock_name]
            set label [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$clock_name
            set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
            set inserted 0
            set offset [expr {$level_mean - [pin_arrival $pin $clock_name $setup_corner] - $block_mean}]
            while {$offset > $block_balance_tolerance && $inserted < $block_balance_buffers} {
                # Each candidate cell is tried ahead of the pin and taken out
                # again, and the one that brings the block nearest the mean
                # stays, if any brings it nearer than it is.
                set best_cell ""
                set best_offset $offset
                foreach cell $block_delay_cells {
                    set name ${label}_delay_$inserted
                    insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
                        -buffer_name $name -net_name $name
                    estimate_parasitics -placement
                    set trial [expr {$level_mean - [pin_arrival $pin $clock_name $setup_corner] - $block_mean}]
                    set trial_net [$iterm getNet]
                    set buffer [[net_driver $trial_net] getInst]
                    set feed [[$buffer findITerm A] getNet]
                    $iterm disconnect
                    $iterm connect $feed
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $trial_net
                    if {abs($trial) < abs($best_offset)} {
                        set best_cell $cell
                        set best_offset $trial
                    }
                }
                if {$best_cell eq ""} {
                    break
                }
                set name ${label}_delay_$inserted
                insert_buffer -buffer_cell $best_cell -load_pins $pin -location $location \
                    -buffer_name $name -net_name $name
                estimate_parasitics -placement
                set offset [expr {$level_mean - [pin_arrival $pin $clock_name $setup_corner] - $block_mean}]
                incr inserted
            }
            estimate_parasitics -placement
            puts $channel [format "%-10s %-6s %2d buffers  registers %+6.1f ps from the mean" \
                               [$inst getName] $clock_name $inserted [expr {-$offset}]]
        }
    }
}
close $channel

# ============================================================================
# Port registers against the mean arrival
# ============================================================================

balance_port_leaves $macro_pins $report_dir/cts_port_leaves.rpt 1

# ============================================================================
# Scan chains by leaf
# ============================================================================

restitch_by_leaf $build_dir/scan_chains_stitch.txt $build_dir/scan_chains.txt $report_dir/cts_restitch.rpt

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
# Hold buffers keep the setup margin, so that they take no path that the
# setup pass just closed.
with_hold_cells {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}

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
