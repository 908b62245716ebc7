# ============================================================================
# repeaters.tcl : fixed places of the pass-through crossing repeaters
# ============================================================================

# Each bit's middle hop runs from its launch repeater in the west margin,
# through its corridor across the west slice, to its repeater at the spine's
# west edge, across the spine to its repeater at the east edge, and through
# the corridor across the east slice. Left to the placer, a launch repeater
# follows its register anywhere in the tall station box and its spine
# repeater lands anywhere in the box beside the spine, so a net climbs the
# box at one end and again at the other (run 21: 0.363 ns at a spine
# repeater's input, 220 um of wire). Here the three repeaters of each bit
# stand in one row, in the rows nearest the corridor's centre, two columns
# to a box, in the order of the bits' pins, so the crossings of a corridor
# neither climb far nor cross each other.
#
# Runs at the start of the grid stage, after the tap cells, whose places it
# keeps clear of. The repeaters are FIRM, so neither placer moves them.

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster $passthrough_repeater]
set repeater_width  [$repeater_master getWidth]
set tap_width       [[[ord::get_db] findMaster $tap_cell] getWidth]

# Rows of each group of rows (west margin, spine, east margin) by their y
proc rows_named {prefix} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        if {[string match ${prefix}_row_* [$row getName]]} {
            lappend rows $row
        }
    }
    return $rows
}

# Placed instances (tap cells, end caps and the slices by now) whose
# places could meet a repeater's, and the repeaters by bit and kind
set placed_boxes {}
set crossing_repeaters {}
foreach inst [$block getInsts] {
    if {[regexp {^(.+)_(launch_west|repeater_west|repeater_east)[0-9]+$} [$inst getName] -> label kind]} {
        if {[dict exists $crossing_repeaters $label $kind]} {
            error "repeaters: two instances for $label $kind"
        }
        dict set crossing_repeaters $label $kind $inst
    } elseif {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Is the box x0..x1 of a row free of every placed instance?
proc row_box_free {row x0 x1} {
    set y0 [lindex [$row getOrigin] 1]
    set y1 [expr {$y0 + [[$row getSite] getHeight]}]
    foreach box $::placed_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 0
        }
    }
    return 1
}

# Each box's two places in a row lie nearest its edge, beside the end cap
# and clear of the tap cells. A search has its row group, the first x of a
# repeater's lower-left corner in database units, its direction and its
# last x.
set row_ends {}
foreach prefix {west spine} {
    set rows [rows_named $prefix]
    if {![llength $rows]} {
        error "repeaters: no row named ${prefix}_row_*"
    }
    set bbox [[lindex $rows 0] getBBox]
    dict set row_ends $prefix [list [$bbox xMin] [$bbox xMax]]
}
lassign [dict get $row_ends west]  west_start west_end
lassign [dict get $row_ends spine] spine_start spine_end
set site_width [[[lindex [rows_named spine] 0] getSite] getWidth]
set reach [expr {round(4.0 * $dbu)}]
set searches [dict create \
    launch_west   [list west  [expr {$west_end - $tap_width - $repeater_width}] -1 $west_start] \
    repeater_west [list spine [expr {$spine_start + $tap_width}] 1 [expr {$spine_start + $reach}]] \
    repeater_east [list spine [expr {$spine_end - $tap_width - $repeater_width}] -1 \
                       [expr {$spine_end - $reach}]]]

# Only instances beside the searched spans can stand in the way.
set near {}
foreach box $placed_boxes {
    lassign $box bx0 - bx1
    if {($bx1 > $west_start && $bx0 < $west_end) ||
        ($bx1 > $spine_start && $bx0 < $spine_start + $reach + $repeater_width) ||
        ($bx1 > $spine_end - $reach - $repeater_width && $bx0 < $spine_end)} {
        lappend near $box
    }
}
set placed_boxes $near

# The first two free places of a search in one row, or none
proc free_places {row from step limit} {
    set places {}
    set x $from
    while {[llength $places] < 2 && ($step > 0 ? $x <= $limit : $x >= $limit)} {
        if {[row_box_free $row $x [expr {$x + $::repeater_width}]]} {
            lappend places $x
            set x [expr {$x + $step * $::repeater_width}]
        } else {
            set x [expr {$x + $step * $::site_width}]
        }
    }
    if {[llength $places] < 2} {
        return {}
    }
    return $places
}

# Rows by their lower edge, for each group
set rows_at {}
foreach prefix {west spine} {
    foreach row [rows_named $prefix] {
        dict set rows_at $prefix [lindex [$row getOrigin] 1] $row
    }
}

# Corridor centres, as pins.tcl takes them
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
proc slice_y {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}
lassign [slice_y [lindex $slice_names 0]] south_low south_high
lassign [slice_y [lindex $slice_names 1]] north_low north_high
set centres [dict create \
    south   [expr {$south_low / 2}] \
    channel [expr {($south_high + $north_low) / 2}] \
    north   [expr {($north_high + $die_height) / 2}]]

set placed 0
set report {}
foreach corridor {south channel north} {
    # The rows of the corridor's station box, whose fence the floorplan made
    set region [$block findRegion ${station_west}_${corridor}_fence]
    if {$region eq "NULL"} {
        error "repeaters: no fence ${station_west}_${corridor}_fence"
    }
    set region_box [lindex [$region getBoundaries] 0]
    set y0 [expr {[$region_box yMin] / double($dbu)}]
    set y1 [expr {[$region_box yMax] / double($dbu)}]
    set centre [dict get $centres $corridor]

    # Bits of the corridor in the order of their pins, south to north
    set labels {}
    foreach {bus first last} [set ::passthrough_$corridor] {
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend labels ${bus}_$bit
        }
    }
    set needed [expr {([llength $labels] + 1) / 2}]

    # Spine rows inside the box whose four repeater places are free, in
    # both row groups, nearest the corridor's centre first
    set candidates {}
    set row_places {}
    dict for {y row} [dict get $rows_at spine] {
        set low  [expr {$y / double($dbu)}]
        set high [expr {$low + [[$row getSite] getHeight] / double($dbu)}]
        if {$low < $y0 - 1e-6 || $high > $y1 + 1e-6 || ![dict exists $rows_at west $y]} {
            continue
        }
        set free 1
        dict for {kind search} $searches {
            lassign $search group from step limit
            set places [free_places [dict get $rows_at $group $y] $from $step $limit]
            if {![llength $places]} {
                set free 0
                break
            }
            dict set row_places $y $kind $places
        }
        if {$free} {
            lappend candidates [list [expr {abs(($low + $high) / 2 - $centre)}] $y]
        }
    }
    if {[llength $candidates] < $needed} {
        error "repeaters: $corridor needs $needed free rows, the box has [llength $candidates]"
    }
    set chosen [lsort -integer [lmap pair [lrange [lsort -real -index 0 $candidates] 0 [expr {$needed - 1}]] {
        lindex $pair 1
    }]]

    set index 0
    foreach label $labels {
        set y [lindex $chosen [expr {$index / 2}]]
        set column [expr {$index % 2}]
        dict for {kind search} $searches {
            set row [dict get $rows_at [lindex $search 0] $y]
            if {![dict exists $crossing_repeaters $label $kind]} {
                error "repeaters: no $kind repeater of $label"
            }
            set inst [dict get $crossing_repeaters $label $kind]
            $inst setOrient [$row getOrient]
            $inst setLocation [lindex [dict get $row_places $y $kind] $column] $y
            $inst setPlacementStatus FIRM
            incr placed
        }
        incr index
    }
    lappend report [format "%-8s %3d bits  rows y %8.3f to %8.3f  (centre %8.3f)" $corridor [llength $labels] \
                        [expr {[lindex $chosen 0] / double($dbu)}] [expr {[lindex $chosen end] / double($dbu)}] $centre]
}

set expected 0
dict for {label kinds} $crossing_repeaters {
    incr expected [dict size $kinds]
}
if {$placed != $expected} {
    error "repeaters: $placed of $expected crossing repeaters placed"
}

set channel [open $report_dir/repeaters.rpt w]
puts $channel [join $report \n]
puts $channel [format "%d repeaters placed FIRM" $placed]
close $channel
puts [join $report \n]
