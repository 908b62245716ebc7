# ============================================================================
# pins.tcl : a2a_slice pins on the spine-facing (east) edge
# ============================================================================

set block  [ord::get_db_block]
set dbu    [[$block getTech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# ============================================================================
# Pin slots
# ============================================================================

# M4 and M6 take turns along the edge, each on its own tracks, and M6 skips
# the places of the power straps that pdn.tcl draws on M6.
set m4_track_offset 0.012
set m4_track_pitch  0.048
set m6_track_offset 0.016
set m6_track_pitch  0.064

set m6_keepout [expr {$m6_width / 2 + 2 * $m6_track_pitch}]
set m6_straps {}
for {set y [expr {$height / 2}]} {$y > 0} {set y [expr {$y - $m6_pitch / 2}]} {
    lappend m6_straps $y [expr {$height - $y}]
}

set slots {}
for {set y [expr {$m4_track_offset + 2 * $m4_track_pitch}]} {$y < $height - 0.5} {set y [expr {$y + $pin_pair_pitch}]} {
    lappend slots [list $y M4]
    set m6_y [expr {$m6_track_offset + round(($y + $pin_pair_pitch / 2 - $m6_track_offset) / $m6_track_pitch) * $m6_track_pitch}]
    set clear 1
    foreach strap $m6_straps {
        if {abs($m6_y - $strap) < $m6_keepout} {
            set clear 0
            break
        }
    }
    if {$clear && $m6_y < $height - 0.5} {
        lappend slots [list $m6_y M6]
    }
}

# ============================================================================
# Pin groups
# ============================================================================

proc bit_order {a b} {
    regexp {^(.*?)(\[(\d+)\])?$} $a -> base_a - index_a
    regexp {^(.*?)(\[(\d+)\])?$} $b -> base_b - index_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}
}

set grouped {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set group ""
    foreach candidate $pin_groups {
        if {$name eq $candidate || [string match ${candidate}_* $name]} {
            set group $candidate
            break
        }
    }
    if {$group eq ""} {
        error "pins: port $name belongs to no pin group"
    }
    dict lappend grouped $group $name
}

set gap_slots [expr {int(round($pin_group_gap / $pin_pair_pitch * 2))}]
set needed 0
foreach group $pin_groups {
    if {[dict exists $grouped $group]} {
        incr needed [llength [dict get $grouped $group]]
        incr needed $gap_slots
    }
}
set needed [expr {$needed - $gap_slots}]
if {$needed > [llength $slots]} {
    error "pins: $needed pins need more than the [llength $slots] slots of the edge"
}

# Centre the pins on the height of the edge.
set first 0
set best 1e9
for {set start 0} {$start + $needed <= [llength $slots]} {incr start} {
    set low  [lindex $slots $start 0]
    set high [lindex $slots [expr {$start + $needed - 1}] 0]
    set offset [expr {abs(($low + $high) / 2 - $height / 2)}]
    if {$offset < $best} {
        set best $offset
        set first $start
    }
}

# ============================================================================
# Placement
# ============================================================================

set index $first
set pin_report {}
foreach group $pin_groups {
    if {![dict exists $grouped $group]} {
        continue
    }
    set names [lsort -command bit_order [dict get $grouped $group]]
    set low [lindex $slots $index 0]
    foreach name $names {
        lassign [lindex $slots $index] y layer
        if {$layer eq "M4"} {
            set size [list $pin_length 0.024]
        } else {
            set size [list $pin_length 0.032]
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {$width - $pin_length / 2}] $y] \
            -pin_size $size
        incr index
    }
    lappend pin_report [format "%-8s %4d pins  y %8.3f to %8.3f" $group [llength $names] $low \
                            [lindex $slots [expr {$index - 1}] 0]]
    incr index $gap_slots
}

set channel [open $report_dir/floorplan_pins.rpt w]
puts $channel [join $pin_report \n]
close $channel
