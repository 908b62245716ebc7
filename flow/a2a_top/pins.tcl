# ============================================================================
# pins.tcl : a2a_top pins, pass-through offsets and track check
# ============================================================================

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc slice_box {name} {
    global block dbu
    set box [[$block findInst $name] getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

lassign [slice_box [lindex $slice_names 0]] - south_low spine_left south_high
lassign [slice_box [lindex $slice_names 1]] - north_low - north_high
lassign [slice_box [lindex $slice_names 2]] spine_right

set pin_report {}

# ============================================================================
# Pass-through bus
# ============================================================================

# Each corridor's bits enter on M4, every other track, in a window centred
# on the corridor. pt_out bit i leaves the east edge at the height of
# pt_in bit i.
set m4_track_offset 0.012
set m4_track_pitch  0.048

set corridors [list \
    south   [expr {$south_low / 2}]                    $passthrough_south \
    channel [expr {($south_high + $north_low) / 2}]    $passthrough_channel \
    north   [expr {($north_high + $die_height) / 2}]   $passthrough_north]

set placed 0
foreach {corridor centre ranges} $corridors {
    set names {}
    foreach {bus first last} $ranges {
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    set span [expr {([llength $names] - 1) * $passthrough_pitch}]
    set low  [expr {$centre - $span / 2}]
    set low  [expr {$m4_track_offset + round(($low - $m4_track_offset) / $m4_track_pitch) * $m4_track_pitch}]

    set index 0
    foreach name $names {
        set y [expr {$low + $index * $passthrough_pitch}]
        regsub {^pt_in_} $name pt_out_ partner
        foreach {pin x} [list $name [expr {$passthrough_length / 2}] \
                              $partner [expr {$die_width - $passthrough_length / 2}]] {
            if {[$block findBTerm $pin] eq "NULL"} {
                error "pins: no port $pin"
            }
            place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size [list $passthrough_length 0.024]
        }
        incr index
        incr placed
    }
    lappend pin_report [format "%-8s %4d bits  y %8.3f to %8.3f" $corridor [llength $names] $low \
                            [expr {$low + $span}]]
}

set bus_bits 0
foreach bterm [$block getBTerms] {
    if {[string match pt_in_* [$bterm getName]]} {
        incr bus_bits
    }
}
if {$placed != $bus_bits} {
    error "pins: the corridors hold $placed of the $bus_bits pass-through bits"
}

# ============================================================================
# South and north edges
# ============================================================================

# Groups are laid side by side in proportion to their pin counts, over a
# span centred on the spine that reaches edge_pin_spread past each side.
set grouped {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [string match pt_* $name]} {
        continue
    }
    set group ""
    foreach candidate [concat $south_groups $north_groups] {
        set patterns [expr {$candidate eq "control" ? $control_ports : [list ${candidate}_*]}]
        foreach pattern $patterns {
            if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
                set group $candidate
                break
            }
        }
        if {$group ne ""} {
            break
        }
    }
    if {$group eq ""} {
        error "pins: port $name belongs to no group"
    }
    dict lappend grouped $group $name
}

set span_low  [expr {$spine_left - $edge_pin_spread}]
set span_high [expr {$spine_right + $edge_pin_spread}]

foreach {edge groups} [list bottom $south_groups top $north_groups] {
    set total 0
    foreach group $groups {
        if {![dict exists $grouped $group]} {
            error "pins: group $group has no ports"
        }
        incr total [llength [dict get $grouped $group]]
    }
    set x $span_low
    foreach group $groups {
        set names [dict get $grouped $group]
        set next [expr {$x + ($span_high - $span_low) * [llength $names] / double($total)}]
        set_io_pin_constraint -pin_names $names -region "$edge:$x-$next"
        lappend pin_report [format "%-8s %4d pins  %-6s x %8.3f to %8.3f" $group [llength $names] $edge $x $next]
        set x $next
    }
}

place_pins -hor_layers M4 -ver_layers $edge_pin_layers -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Slice pins on the top's tracks
# ============================================================================

# A slice pin off the top's M4 or M6 tracks would cost the router an
# off-grid access on every one of its nets.
foreach layer_name {M4 M6} {
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
    foreach y [$grid getGridY] {
        set on_track($layer_name,$y) 1
    }
}

set misses 0
foreach name $slice_names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![info exists on_track([$layer getName],$centre)]} {
            incr misses
        }
    }
}
if {$misses} {
    error "pins: $misses slice pins are off the top's tracks"
}

set report [open $report_dir/floorplan_pins.rpt w]
puts $report [join $pin_report \n]
close $report
