# ============================================================================
# port_leaves.tcl : clock leaves of port registers against the mean arrival
# ============================================================================

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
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

# Earliest and latest offset of a pin's clock arrival from the mean over
# the corners of means (a dict of corner and mean), or "" where untimed
proc pin_offsets {pin clock_name means} {
    set earliest ""
    set latest ""
    dict for {corner mean} $means {
        set time [pin_arrival $pin $clock_name $corner]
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
    return [list $earliest $latest]
}

# Latest offset of a leaf's pins from the mean, parasitics estimated anew
proc leaf_latest {pins clock_name means} {
    estimate_parasitics -placement
    set latest ""
    foreach pin $pins {
        set time [lindex [pin_offsets $pin $clock_name $means] 1]
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
        }
    }
    return $latest
}

# Latest offset from its target over the other port leaves, one pin each,
# and the sum of their offsets beyond the tolerance
proc others_worst {leaf_pins leaf_targets skip clock_name means} {
    global port_leaf_tolerance
    set worst ""
    set excess 0.0
    dict for {leaf_name pins} $leaf_pins {
        if {$leaf_name eq $skip} {
            continue
        }
        set time [lindex [pin_offsets [lindex $pins 0] $clock_name $means] 1]
        if {$time eq ""} {
            continue
        }
        set offset [expr {$time - [dict get $leaf_targets $leaf_name]}]
        if {$worst eq "" || $offset > $worst} {
            set worst $offset
        }
        set excess [expr {$excess + max(0.0, $offset - $port_leaf_tolerance)}]
    }
    return [list [expr {$worst eq "" ? 0.0 : $worst}] $excess]
}

# Is a timed move worth keeping? The leaf must come at least 1 ps nearer
# its target. Then either no other port leaf may end later than the latest
# of them did before, or than the tolerance, or the port leaves' summed
# lateness beyond the tolerance must fall by 1 ps with no other leaf more
# than 3 ps later than the latest before. Under the first rule alone, one
# leaf that no move could mend kept every other late leaf where it was
# (run 29: a station 1 leaf 44 ps late at the ECO).
proc move_helps {after target latest others_before others_after} {
    global port_leaf_tolerance
    if {$after eq "" || $after - $target >= $latest - 1.0} {
        return 0
    }
    lassign $others_before worst_before excess_before
    lassign $others_after worst_after excess_after
    set limit [expr {max($worst_before, $port_leaf_tolerance)}]
    if {$worst_after <= $limit + 0.5} {
        return 1
    }
    set before [expr {max(0.0, $latest - $port_leaf_tolerance) + $excess_before}]
    set now    [expr {max(0.0, $after - $target - $port_leaf_tolerance) + $excess_after}]
    return [expr {$now <= $before - 1.0 && $worst_after <= $limit + 3.0}]
}

# A late leaf's driver becomes the largest tree buffer, or else moves one
# level up the tree. The move is timed and taken back unless it helps (see
# move_helps): a lifted leaf's new wire and the load that it adds to the
# net above can make up for the buffer that it skips and slow the other
# leaves on that net, and a leaf lifted onto a clock gate's output slows
# every leaf behind that gate (run 24: 74 ps late at the ECO). Returns the
# action, "kept ..." where no move helped.
proc checked_leaf_move {driver leaf_name leaf_pins leaf_targets clock_name means target latest lift} {
    global cts_root_buffer
    set pins [dict get $leaf_pins $leaf_name]
    set inst [$driver getInst]
    set master [$inst getMaster]
    set others_before [others_worst $leaf_pins $leaf_targets $leaf_name $clock_name $means]
    if {[$master getName] ne $cts_root_buffer} {
        $inst swapMaster [[ord::get_db] findMaster $cts_root_buffer]
        set after [leaf_latest $pins $clock_name $means]
        set others_after [others_worst $leaf_pins $leaf_targets $leaf_name $clock_name $means]
        if {[move_helps $after $target $latest $others_before $others_after]} {
            return [format "driver %s (%+.1f ps)" $cts_root_buffer [expr {$after - $target}]]
        }
        $inst swapMaster $master
        estimate_parasitics -placement
    }
    if {!$lift} {
        return "kept, no move helped"
    }
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
        }
    }
    if {$input eq ""} {
        return "kept, no input"
    }
    set old_net [$input getNet]
    set action [lift_leaf $driver]
    if {$action eq "kept"} {
        return "kept, no buffer above"
    }
    set after [leaf_latest $pins $clock_name $means]
    set others_after [others_worst $leaf_pins $leaf_targets $leaf_name $clock_name $means]
    if {[move_helps $after $target $latest $others_before $others_after]} {
        return [format "%s (%+.1f ps)" $action [expr {$after - $target}]]
    }
    $input disconnect
    $input connect $old_net
    estimate_parasitics -placement
    return [format "kept, %s gave %+.1f ps and others %+.1f ps" $action \
                [expr {$after eq "" ? 0 : $after - $target}] [lindex $others_after 0]]
}

# The port budgets count from the mean clock arrival, and sign-off holds
# every register on a port path within 32 ps of it. Each leaf has a target
# offset from the mean: port_capture_offset (0 where unset) for a leaf whose
# port registers only capture from input ports and match one of the name
# patterns of port_capture_cells (every register where unset), and 0 for
# every other leaf.
# A capture register's hold check on its input hop counts from the mean
# arrival with no common clock path, so every ps that its clock comes
# before the mean is a ps of hold buffers fewer, and the input hop's setup
# budget has room for it. A leaf whose port registers are early by more
# than port_leaf_tolerance against its target gets a delay buffer ahead of
# its driver, which moves the whole leaf later. A late leaf gets the
# largest tree buffer as its driver, and then its driver moves one level up
# the tree. The macros' own clock buffers are balanced in the same way,
# against macro_clock_offset (0 where unset). Parasitics are estimated from placement before each pass
# where estimate is 1, and kept as read (extracted) otherwise.
proc balance_port_leaves {macro_pins report_file estimate {lift 1} {tag ""}} {
    global block dbu setup_corner cts_root_buffer cts_delay_buffer port_leaf_tolerance port_leaf_passes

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
    # Port registers, each marked capture (1) where it only captures from
    # input ports and launches to no output
    set port_cells {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
        if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
            dict set port_cells [get_full_name $cell] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
            dict set port_cells [get_full_name $cell] 0
        }
    }
    set capture_offset [expr {[info exists ::port_capture_offset] ? $::port_capture_offset : 0.0}]
    set macro_offset [expr {[info exists ::macro_clock_offset] ? $::macro_clock_offset : 0.0}]
    # Leaves are held to their targets at each corner of port_leaf_corners
    # (the setup corner alone where unset).
    set leaf_corners [expr {[info exists ::port_leaf_corners] ? $::port_leaf_corners : [list $setup_corner]}]
    # Moves of late leaves are timed one by one where the level asks for
    # it (port_leaf_checked_moves) and parasitics come from placement.
    set checked [expr {$estimate && [info exists ::port_leaf_checked_moves] && $::port_leaf_checked_moves}]

    set channel [open $report_file w]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set leaf_pins {}
        set leaf_targets {}
        set macro_leaves {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {![dict exists $port_cells [get_full_name $cell]] || [get_property $cell is_macro]} {
                continue
            }
            set leaf_name [get_full_name [get_nets -of_objects $pin]]
            dict lappend leaf_pins $leaf_name $pin
            set capture [dict get $port_cells [get_full_name $cell]]
            if {$capture && [info exists ::port_capture_cells]} {
                set capture 0
                foreach pattern $::port_capture_cells {
                    if {[string match $pattern [get_full_name $cell]]} {
                        set capture 1
                    }
                }
            }
            if {![dict exists $leaf_targets $leaf_name]} {
                dict set leaf_targets $leaf_name $capture
            } elseif {!$capture} {
                dict set leaf_targets $leaf_name 0
            }
        }
        dict for {key iterms} $macro_pins {
            foreach iterm $iterms {
                set pin [get_pins [lindex $key 0]/[[$iterm getMTerm] getName]]
                set leaf_name [get_full_name [get_nets -of_objects $pin]]
                dict lappend leaf_pins $leaf_name $pin
                dict set leaf_targets $leaf_name 0
                dict set macro_leaves $leaf_name 1
            }
        }
        dict for {leaf_name capture} $leaf_targets {
            dict set leaf_targets $leaf_name [expr {$capture ? $capture_offset : 0.0}]
        }
        dict for {leaf_name -} $macro_leaves {
            dict set leaf_targets $leaf_name $macro_offset
        }
        # On extracted wires (the ECO) only the first pass sees true delays:
        # the nets of its new delay buffers have no parasitics until they
        # are routed, so a second pass read their leaves early and delayed
        # them again (run 29: station leaves 55 to 72 ps late after routing).
        set passes [expr {$estimate ? $port_leaf_passes : 1}]
        set settled {}
        for {set pass 0} {$pass < $passes} {incr pass} {
            if {$estimate} {
                estimate_parasitics -placement
            }
            set means {}
            foreach corner $leaf_corners {
                set mean [mean_arrival $clock $corner]
                if {$mean ne ""} {
                    dict set means $corner $mean
                }
            }
            if {![dict size $means]} {
                break
            }
            set delayed 0
            dict for {leaf_name pins} $leaf_pins {
                set earliest ""
                set latest ""
                foreach pin $pins {
                    lassign [pin_offsets $pin $clock_name $means] early late
                    if {$early eq ""} {
                        continue
                    }
                    if {$earliest eq "" || $early < $earliest} {
                        set earliest $early
                    }
                    if {$latest eq "" || $late > $latest} {
                        set latest $late
                    }
                }
                set driver [net_driver [$block findNet $leaf_name]]
                if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    continue
                }
                # Offsets count from the leaf's target from here on.
                set target [dict get $leaf_targets $leaf_name]
                if {$earliest ne ""} {
                    set earliest [expr {$earliest - $target}]
                    set latest   [expr {$latest - $target}]
                }
                if {$latest ne "" && $latest > $port_leaf_tolerance && [dict exists $settled $leaf_name]} {
                    continue
                }
                if {$latest ne "" && $latest > $port_leaf_tolerance && $checked} {
                    # Each move is timed at once and taken back unless it
                    # brings the leaf at least 1 ps nearer its target.
                    set action [checked_leaf_move $driver $leaf_name $leaf_pins $leaf_targets $clock_name \
                                    $means $target $latest $lift]
                    if {[string match "kept*" $action]} {
                        dict set settled $leaf_name 1
                    } else {
                        incr delayed
                    }
                    puts $channel [format "%-8s %-36s late  %6.1f ps from %+5.1f, %s in pass %d" $clock_name $leaf_name $latest $target $action $pass]
                    continue
                }
                if {$latest ne "" && $latest > $port_leaf_tolerance} {
                    if {[[[$driver getInst] getMaster] getName] ne $cts_root_buffer} {
                        [$driver getInst] swapMaster [[ord::get_db] findMaster $cts_root_buffer]
                        set action "driver $cts_root_buffer"
                    } elseif {$lift} {
                        set action [lift_leaf $driver]
                    } else {
                        set action kept
                    }
                    puts $channel [format "%-8s %-36s late  %6.1f ps from %+5.1f, %s in pass %d" $clock_name $leaf_name $latest $target $action $pass]
                    if {$action ne "kept"} {
                        incr delayed
                    }
                    continue
                }
                # A delay moves a leaf later at every corner, so a leaf that is
                # early at one corner but not early at another stays: delayed,
                # such leaves ended up to 32.5 ps late at FF (run 29).
                if {$earliest eq "" || $earliest >= -$port_leaf_tolerance || $latest > 0.0} {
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
                    -buffer_name ${label}_${tag}delay_$pass -net_name ${label}_${tag}delay_$pass
                puts $channel [format "%-8s %-36s early %6.1f ps from %+5.1f, delayed in pass %d" $clock_name $leaf_name $earliest $target $pass]
                incr delayed
            }
            if {!$delayed} {
                break
            }
        }
    }
    close $channel
}
