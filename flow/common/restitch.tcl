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
        foreach leaf [leaf_order $leaves $last_leaf] {
            set walk [nearest_walk [dict get $leaves $leaf] $here]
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

# Order in which a chain visits its leaves, the last leaf left out. By
# default the leaves keep the order in which the stitched chain first
# reached them. Where the level sets restitch_leaf_walk to 1, the chain
# starts at its first register's leaf and then goes on to the leaf whose
# nearest register lies nearest the last register placed: taken in the
# stitch's order, a chain that had left a leaf and come back to it at its
# end jumped from one margin's station registers straight to the other's
# (run 24, 350 um and 14.6 ps short at SS).
#
# Where restitch_leaf_walk is 2, the next leaf is the one that shares the
# deepest branch of the tree with the leaf just left, the nearest of those
# where several do. A link between two leaves of one branch buffer carries
# the derates of the two leaf buffers alone, where a link between leaves
# that part near the root carries those of most of the tree: in run 28 the
# slice's 1,857 links between leaves took 1,674 hold buffers.
proc leaf_order {leaves last_leaf} {
    set names [lsearch -all -inline -not -exact [dict keys $leaves] $last_leaf]
    if {![info exists ::restitch_leaf_walk] || !$::restitch_leaf_walk || [llength $names] < 2} {
        return $names
    }
    if {$::restitch_leaf_walk == 2} {
        return [leaf_tree_walk $leaves $names]
    }
    set places {}
    foreach leaf $names {
        set points {}
        foreach inst [dict get $leaves $leaf] {
            set box [$inst getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
        dict set places $leaf $points
    }
    set order [list [lindex $names 0]]
    set here [lindex [dict get $places [lindex $names 0]] end]
    set left [lrange $names 1 end]
    while {[llength $left]} {
        set best 0
        set best_distance ""
        set best_point ""
        for {set position 0} {$position < [llength $left]} {incr position} {
            foreach point [dict get $places [lindex $left $position]] {
                set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                    set best_point $point
                }
            }
        }
        lappend order [lindex $left $best]
        # The walk inside that leaf ends near its far side; its centre
        # stands in for it.
        set points [dict get $places [lindex $left $best]]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set here [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        set left [lreplace $left $best $best]
    }
    return $order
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

# Nets from the clock's root down to a leaf net, through the tree's buffers,
# inverters and clock gates
proc leaf_branch {net_name} {
    set block [ord::get_db_block]
    set path [list $net_name]
    set net [$block findNet $net_name]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
            break
        }
        set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
        set path [linsert $path 0 [$net getName]]
    }
    return $path
}

# Leaves in the order of restitch_leaf_walk 2: from the first leaf, each
# next leaf shares the deepest branch with the one before, nearest first
proc leaf_tree_walk {leaves names} {
    set branches {}
    set centres {}
    foreach leaf $names {
        dict set branches $leaf [leaf_branch $leaf]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [dict get $leaves $leaf] {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [$box xCenter]}]
            set sum_y [expr {$sum_y + [$box yCenter]}]
            incr count
        }
        dict set centres $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set current [lindex $names 0]
    set order [list $current]
    set left [lrange $names 1 end]
    while {[llength $left]} {
        set here_branch [dict get $branches $current]
        lassign [dict get $centres $current] here_x here_y
        set best ""
        set best_shared -1
        set best_distance 0.0
        foreach leaf $left {
            set branch [dict get $branches $leaf]
            set shared 0
            while {$shared < [llength $branch] && $shared < [llength $here_branch] &&
                   [lindex $branch $shared] eq [lindex $here_branch $shared]} {
                incr shared
            }
            lassign [dict get $centres $leaf] x y
            set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
            if {$shared > $best_shared || ($shared == $best_shared && $distance < $best_distance)} {
                set best $leaf
                set best_shared $shared
                set best_distance $distance
            }
        }
        lappend order $best
        set current $best
        set left [lsearch -all -inline -not -exact $left $best]
    }
    return $order
}
