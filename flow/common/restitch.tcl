# ============================================================================
# restitch.tcl : scan chains reordered by clock leaf
# ============================================================================

# The chains are stitched by location before the tree exists, so most links
# join registers under different leaf buffers. Such a link carries the OCV
# of the two leaves' own branches, and hold repair then buffers it. Once the
# tree is built, each chain keeps its registers and ends, and is reordered
# so that the registers of one leaf follow each other. The leaves keep the
# order in which the chain first reached them, but the leaf of the chain's
# last register comes last.
proc restitch_by_leaf {stitch_file chain_file report_file} {
    global sync_first_stage
    set block [ord::get_db_block]
    if {![info exists sync_first_stage]} {
        set sync_first_stage *first_stage*
    }

    # Chains as the stitch wrote them
    set chains {}
    set channel [open $stitch_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
            lappend chains [list $index $clock $count]
            set members($index) {}
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            lappend members($index) $name
        } elseif {[string trim $line] ne ""} {
            close $channel
            error "restitch: unparsed line in $stitch_file: $line"
        }
    }
    close $channel
    if {![llength $chains]} {
        error "restitch: no chain in $stitch_file"
    }

    set report {}
    set listing {}
    foreach chain $chains {
        lassign $chain index clock count
        set names $members($index)
        if {[llength $names] != $count} {
            error "restitch: chain $index lists [llength $names] registers, not $count"
        }
        set insts [lmap name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "restitch: no register $name of chain $index"
            }
            set inst
        }]
        set sink [scan_out_sink $block $index [lindex $insts end]]

        # Each register's scan output is the net that feeds the next scan
        # input, or the port buffer after the last register.
        set scan_in_net [[[lindex $insts 0] findITerm SI] getNet]
        for {set position 0} {$position < [llength $insts]} {incr position} {
            set inst [lindex $insts $position]
            if {$position + 1 < [llength $insts]} {
                set out_net([$inst getName]) [[[lindex $insts $position+1] findITerm SI] getNet]
            } else {
                set out_net([$inst getName]) [$sink getNet]
            }
        }

        # Registers grouped by leaf, in the order of the chain
        set leaves {}
        set old_links 0
        set previous_leaf ""
        foreach inst $insts {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend leaves $leaf $inst
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr old_links
            }
            set previous_leaf $leaf
        }
        # Within a leaf, each register is followed by the nearest one left,
        # starting from the one nearest the previous leaf's last register.
        # The last leaf is walked back from the chain's old last register,
        # which the stitch put beside the scan_out pin, so the chain still
        # ends there.
        set order {}
        set here ""
        set last_inst [lindex $insts end]
        set last_leaf [[[$last_inst findITerm CLK] getNet] getName]
        dict for {leaf group} $leaves {
            if {$leaf eq $last_leaf} {
                continue
            }
            set walk [nearest_walk $group $here]
            lappend order {*}$walk
            set box [[lindex $walk end] getBBox]
            set here [list [$box xCenter] [$box yCenter]]
        }
        set group [dict get $leaves $last_leaf]
        set start [lsearch -exact $group $last_inst]
        set group [concat [list $last_inst] [lreplace $group $start $start]]
        lappend order {*}[lreverse [nearest_walk $group {}]]

        # A chain never ends on a synchronizer's first stage.
        set tail [expr {[llength $order] - 1}]
        while {$tail > 0 && [string match $sync_first_stage [[lindex $order $tail] getName]]} {
            incr tail -1
        }
        if {$tail != [llength $order] - 1} {
            set moved [lrange $order $tail+1 end]
            set order [concat $moved [lrange $order 0 $tail]]
        }

        # Links drawn anew
        foreach inst $insts {
            disconnect_kept [$inst findITerm SI]
        }
        disconnect_kept $sink
        set previous_net $scan_in_net
        foreach inst $order {
            connect_kept [$inst findITerm SI] $previous_net
            set previous_net $out_net([$inst getName])
        }
        connect_kept $sink $previous_net

        set new_links [expr {[dict size $leaves] - 1}]
        set old_length [chain_length $insts]
        set new_length [chain_length $order]
        lappend report [format "chain %d  clock %-8s  flops %5d  leaves %4d  links across leaves %5d -> %5d  length %8.1f -> %8.1f um" \
                            $index $clock [llength $order] [dict size $leaves] $old_links $new_links $old_length $new_length]
        lappend listing "chain $index $clock [llength $order]"
        foreach inst $order {
            lappend listing "  [$inst getName]"
        }
    }

    set channel [open $chain_file w]
    puts $channel [join $listing \n]
    close $channel
    set channel [open $report_file w]
    puts $channel [join $report \n]
    close $channel
    puts [join $report \n]
}

# The pin that takes the last register's scan output: the input of the
# first buffer or inverter toward the scan_out port, or the port itself
proc scan_out_sink {block index last} {
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        error "restitch: chain $index has no scan_out port"
    }
    set sink $port
    set net [$port getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "restitch: the scan_out port of chain $index has no driver"
        }
        set inst [$driver getInst]
        if {$inst eq $last} {
            return $sink
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            error "restitch: chain $index reaches its scan_out port through [$inst getName], not from [$last getName]"
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    error "restitch: chain $index has more than 32 buffers before its scan_out port"
}

# A kept net refuses a new load while its keep stands.
proc connect_kept {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc disconnect_kept {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
}

# Manhattan length of a chain between register centres, in um
proc chain_length {insts} {
    set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
    set length 0.0
    set previous ""
    foreach inst $insts {
        set box [$inst getBBox]
        if {$previous ne ""} {
            set length [expr {$length + abs([$box xCenter] - [lindex $previous 0]) + abs([$box yCenter] - [lindex $previous 1])}]
        }
        set previous [list [$box xCenter] [$box yCenter]]
    }
    return [expr {$length / $dbu}]
}

# Registers in nearest-neighbour order from a place, or from the first
# register where the place is empty
proc nearest_walk {group here} {
    set left {}
    foreach inst $group {
        set box [$inst getBBox]
        lappend left [list $inst [$box xCenter] [$box yCenter]]
    }
    if {[llength $here] != 2} {
        set here [lrange [lindex $left 0] 1 2]
    }
    set walk {}
    while {[llength $left]} {
        set best 0
        set best_distance ""
        for {set position 0} {$position < [llength $left]} {incr position} {
            lassign [lindex $left $position] - x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
        }
        lassign [lindex $left $best] inst x y
        lappend walk $inst
        set here [list $x $y]
        set left [lreplace $left $best $best]
    }
    return $walk
}
