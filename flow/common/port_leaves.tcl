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

# The port budgets count from the mean clock arrival, and sign-off holds
# every register on a port path within 30 ps of it. A leaf whose port
# registers are early by more than port_leaf_tolerance gets a delay buffer
# ahead of its driver, which moves the whole leaf later. A late leaf gets
# the largest tree buffer as its driver, and then its driver moves one level
# up the tree. The macros' own clock buffers are balanced in the same way.
# Parasitics are estimated from placement before each pass where estimate
# is 1, and kept as read (extracted) otherwise.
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
    set port_cells {}
    foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
            dict set port_cells [get_full_name $cell] 1
        }
    }

    set channel [open $report_file w]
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
            if {$estimate} {
                estimate_parasitics -placement
            }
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
                    } elseif {$lift} {
                        set action [lift_leaf $driver]
                    } else {
                        set action kept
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
                    -buffer_name ${label}_${tag}delay_$pass -net_name ${label}_${tag}delay_$pass
                puts $channel [format "%-8s %-36s early %6.1f ps, delayed in pass %d" $clock_name $leaf_name $earliest $pass]
                incr delayed
            }
            if {!$delayed} {
                break
            }
        }
    }
    close $channel
}
