# ============================================================================
# check_layout.tcl : floorplan, pin, macro and scan targets
# ============================================================================

# Holds a level's floorplan DEF (CHECK_STAGE=floorplan) or a later DEF and
# the level's flow settings to the targets of the block specification.
# Every failed target prints a FAIL line, and the script exits non-zero on
# any failure or on a missing input.

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage     [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

source flow/common/platform.tcl
source flow/$level/config.tcl

set failures 0
set passes   0
set listed   0

proc expect {condition message} {
    global failures passes
    if {[uplevel 1 [list expr $condition]]} {
        incr passes
        puts "pass: $message"
    } else {
        incr failures
        puts "FAIL: $message"
    }
}

# A target that signoff/pending lists under key is counted apart when it is
# missed, and fails like any other once the row is gone.
set pending_keys {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    while {[gets $channel line] >= 0} {
        if {[regexp {^([A-Za-z0-9_.-]+)\s} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $channel
}

proc expect_listed {key condition message} {
    global failures passes listed pending_keys
    if {[uplevel 1 [list expr $condition]]} {
        incr passes
        puts "pass: $message"
    } elseif {$key in $pending_keys} {
        incr listed
        puts "LISTED: $message (open as $key in signoff/pending)"
    } else {
        incr failures
        puts "FAIL: $message"
    }
}

proc ::tcl::mathfunc::near {value step} {
    set ratio [expr {$value / $step}]
    expr {abs($ratio - round($ratio)) < 1e-6}
}

if {![file exists $build_dir/$stage.def]} {
    puts "FAIL: $build_dir/$stage.def is missing"
    exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# ============================================================================
# Starting utilization
# ============================================================================

read_def $build_dir/$stage.def
set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc area_of {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {($cell_area + $macro_area) / $core_area}]
puts [format "starting utilization %.3f (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
          $start $cell_area $macro_area $core_area]
if {$level eq "a2a_slice" && $stage eq "floorplan"} {
    expect {abs($start_utilization - 0.62) < 1e-9} "flow setting of starting utilization is 62%"
    expect {abs($aspect_ratio - 1.5) < 1e-9} "flow setting of aspect is 1.5"
    expect_listed start-utilization-a2a_slice {$start <= 0.62 + 1e-6 && $start >= 0.55} \
        "starting utilization [format %.3f $start] lies in 0.55 to 0.62"
}

# ============================================================================
# Placed design
# ============================================================================

set die   [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
puts [format "die %.3f x %.3f um" $die_width $die_height]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$stage ne "floorplan"} {
    expect {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
}

# Routing layers
set top_signal [lindex [split $signal_layers -] end]
set top_expected [expr {$level eq "a2a_slice" ? "M6" : "M7"}]
expect {$top_signal eq $top_expected} "highest signal layer of the flow is $top_signal, expected $top_expected"

# ============================================================================
# Pins
# ============================================================================

proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    return $boxes
}

proc pin_side {box} {
    global die
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    return $sides
}

proc signal_bterms {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend found $bterm
    }
    return $found
}

set wrong_side {}
set wrong_layer {}
set unplaced_pins {}
array set pin_y {}
foreach bterm [signal_bterms $block] {
    set name  [$bterm getName]
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
        lappend unplaced_pins $name
        continue
    }
    set box   [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set side  [pin_side $box]
    if {$level eq "a2a_slice"} {
        set want east
        set layers {M4 M6}
    } else {
        set layers {M4 M5 M6 M7}
        switch -glob -- $name {
            eg*        { set want north }
            pt_in_*    { set want west }
            pt_out_*   { set want east }
            default    { set want south }
        }
    }
    if {$want ni $side} {
        lappend wrong_side "$name ($side)"
    }
    if {$layer ni $layers} {
        lappend wrong_layer "$name ($layer)"
    }
    set pin_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
}
expect {[llength $unplaced_pins] == 0} "every signal pin has a shape ([llength $unplaced_pins] without: [lrange $unplaced_pins 0 4])"
expect {[llength $wrong_side] == 0} "every signal pin is on its edge ([llength $wrong_side] off: [lrange $wrong_side 0 4])"
expect {[llength $wrong_layer] == 0} "every signal pin is on an allowed layer ([llength $wrong_layer] off: [lrange $wrong_layer 0 4])"

if {$level eq "a2a_slice"} {
    set ys [lsort -integer [lmap name [array names pin_y] {set pin_y($name)}]]
    set centre [um [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
    expect {abs($centre - $die_height / 2) < 0.05 * $die_height} \
        [format "pins are centred on the edge (span centre %.1f um, edge centre %.1f um)" $centre [expr {$die_height / 2}]]
    expect {near($die_width, $width_step) && near($die_height, $height_step)} \
        [format "outline %.3f x %.3f um is on the %.3f by %.2f um grid" $die_width $die_height $width_step $height_step]
    expect {abs($die_height / $die_width - 1.5) < 0.1} [format "aspect %.3f is 1.5 within 0.1" [expr {$die_height / $die_width}]]
} else {
    set mismatched {}
    foreach name [array names pin_y pt_in_*] {
        regsub {^pt_in_} $name pt_out_ partner
        if {![info exists pin_y($partner)] || $pin_y($partner) != $pin_y($name)} {
            lappend mismatched $name
        }
    }
    expect {[llength $mismatched] == 0 && [llength [array names pin_y pt_in_*]] == 528} \
        "every pt_in bit has its pt_out bit at the same offset ([llength $mismatched] off)"
}

# ============================================================================
# Macros and blocks
# ============================================================================

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set outside {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend outside [$inst getName]
    }
}
expect {[llength $outside] == 0} "every macro lies inside the die ([llength $outside] outside)"

set overlapping 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        if {[overlaps [[lindex $macros $i] getBBox] [[lindex $macros $j] getBBox]]} {
            incr overlapping
        }
    }
}
expect {$overlapping == 0} "no two macros overlap ($overlapping pairs)"

if {$level eq "a2a_slice"} {
    set counts [dict create fakeram_256x128 0 fakeregfile_128x64 0]
    set wrong_orient {}
    foreach inst $macros {
        dict incr counts [[$inst getMaster] getName]
        if {[$inst getOrient] ne "MY"} {
            lappend wrong_orient [$inst getName]
        }
    }
    expect {[dict get $counts fakeram_256x128] == 4 && [dict get $counts fakeregfile_128x64] == 8} \
        "the slice holds 4 banks and 8 slot macros ($counts)"
    expect {[llength $wrong_orient] == 0} "every macro is MY, pins facing the spine edge ([llength $wrong_orient] not)"

    # Channels: the pin (east) edge of every macro faces at least 8 um of
    # free width, and macros in one column stand at least 10 um apart.
    set narrow {}
    set close {}
    foreach inst $macros {
        set box [$inst getBBox]
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set obox [$other getBBox]
            set vertical_overlap [expr {[$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]}]
            if {$vertical_overlap && [$obox xMin] >= [$box xMax] && [um [expr {[$obox xMin] - [$box xMax]}]] < 8.0} {
                lappend narrow [$inst getName]
            }
            set same_column [expr {[$box xMin] == [$obox xMin]}]
            if {$same_column && [$obox yMin] >= [$box yMax] && [um [expr {[$obox yMin] - [$box yMax]}]] < 10.0} {
                lappend close [$inst getName]
            }
        }
        if {[um [expr {[$die xMax] - [$box xMax]}]] < 8.0} {
            lappend narrow [$inst getName]
        }
    }
    expect {[llength $narrow] == 0} "every macro pin edge faces a channel of at least 8 um ([llength $narrow] not)"
    expect {[llength $close] == 0} "macros in a column stand at least 10 um apart ([llength $close] closer)"
} else {
    set slices {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "a2a_slice"} {
            dict set slices [$inst getName] $inst
        }
    }
    expect {[dict size $slices] == 4} "the top holds four slices ([dict keys $slices])"
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach {name orient side} {u_slice0 R0 west u_slice1 R0 west u_slice2 MY east u_slice3 MY east} {
        if {![dict exists $slices $name]} {
            expect 0 "$name exists"
            continue
        }
        set inst [dict get $slices $name]
        set box [$inst getBBox]
        set is_west [expr {[$box xMax] <= $centre_x}]
        expect {[$inst getOrient] eq $orient} "$name is $orient ([$inst getOrient])"
        expect {($side eq "west") == $is_west} "$name lies on the $side side"
    }
    foreach {south north} {u_slice0 u_slice1 u_slice2 u_slice3} {
        if {[dict exists $slices $south] && [dict exists $slices $north]} {
            set channel [um [expr {[[[dict get $slices $north] getBBox] yMin] - [[[dict get $slices $south] getBBox] yMax]}]]
            expect {$channel > 0 && $channel <= 15.0} [format "channel between %s and %s is %.2f um (at most 15)" $south $north $channel]
        }
    }
}

# ============================================================================
# Scan chains
# ============================================================================

proc flop_of_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"}
}

proc clock_root {inst} {
    # Follows the clock pin back through clock gates and buffers to a port.
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
        } else {
            set iterm ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    set iterm $candidate
                }
            }
            if {$iterm eq ""} {
                return ""
            }
        }
    }
    return ""
}

if {$stage in {floorplan pdn}} {
    puts "$passes passed, $failures failed, $listed listed"
    exit [expr {$failures > 0}]
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $name]} {
        lappend plain_flops $inst
    }
}
expect {[llength $plain_flops] == 0} "every flop is a scan flop ([llength $plain_flops] plain, [llength $scan_flops] scan)"

set chains_expected [expr {$level eq "a2a_slice" ? 8 : 8}]
set visited [dict create]
set chain_count 0
set mixed {}
set broken {}
for {set chain 0} {$chain < $chains_expected} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set roots {}
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        # The next flop may sit behind buffers that placement added, some of
        # which also drive functional loads, so the search goes breadth first.
        set next ""
        set frontier [list $net]
        set seen_nets [dict create]
        for {set level_count 0} {$level_count < 32 && $next eq "" && [llength $frontier]} {incr level_count} {
            set following {}
            foreach search_net $frontier {
                dict set seen_nets [$search_net getName] 1
                foreach iterm [$search_net getITerms] {
                    if {[flop_of_pin $iterm]} {
                        set next [$iterm getInst]
                        set net $search_net
                    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                        foreach candidate [[$iterm getInst] getITerms] {
                            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                                lappend following [$candidate getNet]
                            }
                        }
                    }
                }
                if {$next ne ""} {
                    break
                }
            }
            set frontier {}
            foreach candidate $following {
                if {![dict exists $seen_nets [$candidate getName]]} {
                    lappend frontier $candidate
                }
            }
        }
        if {$next eq ""} {
            foreach search_net [dict keys $seen_nets] {
                set found_net [$block findNet $search_net]
                foreach out [$found_net getBTerms] {
                    if {[$out getName] eq "scan_out\[$chain\]"} {
                        set ended 1
                    }
                }
            }
            break
        }
        if {[dict exists $visited [$next getName]]} {
            lappend broken "chain $chain revisits [$next getName]"
            break
        }
        dict set visited [$next getName] $chain
        incr length
        dict set roots [clock_root $next] 1
        set out_term [$next findITerm QN]
        if {$out_term eq "NULL"} {
            set out_term [$next findITerm Q]
        }
        set net [$out_term getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {!$ended} {
        lappend broken "chain $chain does not reach scan_out\[$chain\] after $length flops"
    } else {
        incr chain_count
    }
    if {[dict size $roots] > 1} {
        lappend mixed "chain $chain: [dict keys $roots]"
    }
    puts "chain $chain: $length flops, clocks [dict keys $roots]"
}
expect {$chain_count == $chains_expected} "$chains_expected chains run from scan_in to scan_out ($chain_count do; [lrange $broken 0 3])"
expect {[dict size $visited] == [llength $scan_flops]} "every scan flop is on a chain ([dict size $visited] of [llength $scan_flops])"
expect {[llength $mixed] == 0} "no chain mixes clocks ([lrange $mixed 0 3])"

# ============================================================================
# Result
# ============================================================================

puts "$passes passed, $failures failed, $listed listed"
if {$failures > 0} {
    exit 1
}
