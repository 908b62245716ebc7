# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================

source flow/common/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$block getTech] getDbUnitsPerMicron]

if {![info exists sync_first_stage]} {
    set sync_first_stage *first_stage*
}

# ============================================================================
# Clock domain of every scan flop
# ============================================================================

# Walks from a clock pin back through clock gates, buffers and inverters to
# the clock port that feeds it.
proc clock_port_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match ICG* $master_name]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port_of [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked by '$clock', which has no chains"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {[$box xCenter] / double($dbu)}] \
                                          [expr {[$box yCenter] / double($dbu)}]]
}

# ============================================================================
# Chain order
# ============================================================================

# Each clock's flops are cut into horizontal bands of equal count, one band
# a chain, and each band is walked as a snake over strips of a few rows. The
# walk ends in the strip nearest the chain's scan_out pin, on the pin's
# side, so that the last flop's wire to the pin is short. In functional
# mode that wire is timed against the port's budget like any output.
set strip_height [expr {8 * $row_height}]
set chains {}
set chain_index 0
dict for {clock count} $scan_chains {
    if {![dict exists $flops $clock]} {
        error "scan: clock $clock has no scan flops"
    }
    set members [lsort -real -index 2 [dict get $flops $clock]]
    set total [llength $members]
    for {set band 0} {$band < $count} {incr band} {
        set out_pin [$block findBTerm "scan_out\[$chain_index\]"]
        if {$out_pin eq "NULL"} {
            error "scan: chain $chain_index has no scan_out port"
        }
        set pin_box [$out_pin getBBox]
        set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
        set pin_y [expr {[$pin_box yCenter] / double($dbu)}]

        set first [expr {$band * $total / $count}]
        set last  [expr {($band + 1) * $total / $count - 1}]
        set band_members [lrange $members $first $last]

        set strips {}
        set x_total 0.0
        foreach member $band_members {
            dict lappend strips [expr {int([lindex $member 2] / $strip_height)}] $member
            set x_total [expr {$x_total + [lindex $member 1]}]
        }
        set strip_order [lsort -integer [dict keys $strips]]
        set band_bottom [expr {[lindex $strip_order 0] * $strip_height}]
        set band_top    [expr {([lindex $strip_order end] + 1) * $strip_height}]
        if {$pin_y < ($band_bottom + $band_top) / 2} {
            set strip_order [lreverse $strip_order]
        }

        # The last strip runs toward the pin, and the others alternate.
        set last_increasing [expr {$pin_x > $x_total / [llength $band_members]}]
        set increasing [expr {[llength $strip_order] % 2 ? $last_increasing : !$last_increasing}]
        set ordered {}
        foreach strip $strip_order {
            if {$increasing} {
                lappend ordered {*}[lsort -real -increasing -index 1 [dict get $strips $strip]]
            } else {
                lappend ordered {*}[lsort -real -decreasing -index 1 [dict get $strips $strip]]
            }
            set increasing [expr {!$increasing}]
        }

        # A chain never ends on a synchronizer's first stage, whose output
        # would then reach a port.
        set end [expr {[llength $ordered] - 1}]
        for {set tail $end} {$tail > 0} {incr tail -1} {
            if {![string match $sync_first_stage [[lindex $ordered $tail 0] getName]]} {
                break
            }
        }
        if {$tail != $end} {
            set moved [lindex $ordered $tail]
            set ordered [linsert [lreplace $ordered $tail $tail] 0 $moved]
        }

        lappend chains [list $chain_index $clock [lmap member $ordered {lindex $member 0}]]
        incr chain_index
    }
}

# ============================================================================
# Connections
# ============================================================================

proc net_of {block iterm_or_bterm name} {
    set net [$iterm_or_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm_or_bterm connect $net
    }
    return $net
}

# Removes what drove a port before stitching (tie cells and their buffers).
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
}

set out_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set report {}
set listing {}
foreach chain $chains {
    lassign $chain index clock members

    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: chain $index has no scan_in or scan_out port"
    }

    set previous_net [net_of $block $scan_in "scan_in\[$index\]"]
    set length 0.0
    set previous_place ""
    foreach inst $members {
        # A kept net takes no scan wire. The next scan input hangs on a
        # buffer beside the flop that drives the kept net, and the keep is
        # lifted while the buffer joins it.
        if {[$previous_net isDoNotTouch] && $previous_place ne ""} {
            set tap_name [regsub -all {[^A-Za-z0-9]+} [$previous_inst getName] _]_scan_tap
            set tap [odb::dbInst_create $block $out_buffer $tap_name]
            $previous_net setDoNotTouch 0
            [$tap findITerm A] connect $previous_net
            $previous_net setDoNotTouch 1
            set tap_net [odb::dbNet_create $block ${tap_name}_net]
            [$tap findITerm Y] connect $tap_net
            $tap setLocation {*}$previous_place
            $tap setPlacementStatus PLACED
            set previous_net $tap_net
        }
        [$inst findITerm SI] connect $previous_net
        set previous_inst $inst
        set previous_net [net_of $block [$inst findITerm QN] "[$inst getName]_scan_q"]
        set box [$inst getBBox]
        set place [list [$box xCenter] [$box yCenter]]
        if {$previous_place ne ""} {
            set length [expr {$length + (abs([lindex $place 0] - [lindex $previous_place 0]) + \
                                         abs([lindex $place 1] - [lindex $previous_place 1])) / double($dbu)}]
        }
        set previous_place $place
    }

    # The RTL ties scan_out low. The tie is replaced by a port buffer on the
    # chain's last flop.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
        remove_dead_drivers $old_net
    }
    set port_net [odb::dbNet_create $block "scan_out_$index\_port"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $out_buffer "scan_out_$index\_buffer"]
    set kept [$previous_net isDoNotTouch]
    $previous_net setDoNotTouch 0
    [$buffer findITerm A] connect $previous_net
    $previous_net setDoNotTouch $kept
    [$buffer findITerm Y] connect $port_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [expr {[$pin_box xMin] - 2 * $dbu}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED

    lappend report [format "chain %d  clock %-8s  flops %5d  length %9.1f um" $index $clock \
                        [llength $members] $length]
    lappend listing "chain $index $clock [llength $members]"
    foreach inst $members {
        lappend listing "  [$inst getName]"
    }
}

set channel [open $report_dir/scan_chains.rpt w]
puts $channel [join $report \n]
close $channel
# The tree stage reorders the chains and writes scan_chains.txt anew from
# this order.
foreach file [list $build_dir/scan_chains.txt $build_dir/scan_chains_stitch.txt] {
    set channel [open $file w]
    puts $channel [join $listing \n]
    close $channel
}
puts [join $report \n]

estimate_parasitics -placement
report_stage
save_checkpoint
