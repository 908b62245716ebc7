# ============================================================================
# floorplan.tcl : die, slices, channel and spine
# ============================================================================

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc on_grid {value step} {
    expr {abs($value / $step - round($value / $step)) < 1e-6}
}

# ============================================================================
# Slice outline
# ============================================================================

set slice [[ord::get_db] findMaster $slice_master]
if {$slice eq "NULL"} {
    error "floorplan: no abstract of $slice_master was read"
}
set slice_width  [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
if {![on_grid $slice_width $grid_x] || ![on_grid $slice_height $grid_y]} {
    error "floorplan: slice outline $slice_width x $slice_height um is off the $grid_x x $grid_y um grid"
}

# Every signal pin must lie on the slice's east edge, which faces the spine
# in R0 on the west side and in MY on the east side.
foreach mterm [$slice getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$mterm getBBox]
    if {[$box xMax] != [$slice getWidth]} {
        error "floorplan: slice pin [$mterm getName] is not on the east edge"
    }
}

# ============================================================================
# Spine width
# ============================================================================

# The spine runs the full height of the die. Its width is the larger of the
# width that its routing needs and the width that holds the synthesized
# cells at the starting utilization.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set die_height   [expr {2 * ($margin_south + $slice_height) + $channel_height}]
set spine_height [expr {$die_height - 2 * [lindex $core_inset 1]}]
set spine_width  [snap_up [expr {$cell_area / $spine_start_utilization / $spine_height}] $grid_x]
if {$spine_width < $spine_least} {
    set spine_width $spine_least
}
set die_width [expr {2 * ($margin_west + $slice_width) + $spine_width}]

set spine_left  [expr {$margin_west + $slice_width}]
set spine_right [expr {$spine_left + $spine_width}]
set north_y     [expr {$margin_south + $slice_height + $channel_height}]

lassign $core_inset inset_x inset_y
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]

# ============================================================================
# Slices
# ============================================================================

# u_slice0 south-west, u_slice1 north-west, u_slice2 south-east and
# u_slice3 north-east. Each pair of a side shares one orientation, so the
# slices' pin groups stand at the same height on both sides of the spine.
set slice_places [list \
    u_slice0 $margin_west  $margin_south R0 \
    u_slice1 $margin_west  $north_y      R0 \
    u_slice2 $spine_right  $margin_south MY \
    u_slice3 $spine_right  $north_y      MY]

set placements {}
foreach {name x y orientation} $slice_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
        error "floorplan: no $slice_master instance $name"
    }
    if {![on_grid $x $grid_x] || ![on_grid $y $grid_y]} {
        error "floorplan: $name at ($x, $y) is off the grid"
    }
    # The position is on the grid already, so the macro is placed exactly.
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placements [format "%-10s %-3s x %8.3f  y %8.3f" $name $orientation $x $y]
}

set slice_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        incr slice_count
    }
}
if {$slice_count != [llength $slice_names]} {
    error "floorplan: $slice_count slices found, [llength $slice_names] placed"
}

# ============================================================================
# Rows
# ============================================================================

# Cell rows stand in the spine alone, so the channel and the margins hold
# wires only.
set rows [$block getRows]
set row_site   [[lindex $rows 0] getSite]
set site_width_dbu [$row_site getWidth]
set site_width [expr {$site_width_dbu / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set spine_sites [expr {int(round(($spine_right - $spine_left) * $dbu / $site_width_dbu))}]
set spine_left_dbu [expr {int(round($spine_left * $dbu))}]
set index 0
foreach row $rows {
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block spine_row_$index $row_site $spine_left_dbu [lindex $origin 1] \
        $orientation HORIZONTAL $spine_sites $site_width_dbu
    incr index
}

# ============================================================================
# Blockages
# ============================================================================

# Hard blockages cover the margins and the channel, so that no cell or
# buffer lands between the slices or beside them.
set blockages [list \
    0            0                           $spine_left  $die_height \
    $spine_right 0                           $die_width   $die_height]
foreach {x0 y0 x1 y1} $blockages {
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# M2 is closed outside the spine, so that the pass-through bus crosses the
# channel and the margins on M4 and M6. M2 has twice the resistance of M4,
# and the router would otherwise fill the empty channel with it.
set m2 [[$block getTech] findLayer M2]
foreach {x0 y0 x1 y1} $blockages {
    odb::dbObstruction_create $block $m2 [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# The slices' halo keeps rows and taps clear of their edges.
set macro_halo $slice_halo

# ============================================================================
# Pass-through stations
# ============================================================================

# Each station is fenced into one box per corridor, against the spine's west
# edge for station 1 and its east edge for station 2, so that a hop crosses
# the slices' width once and the spine once. A box is as tall as its
# corridor's pin window, at most as tall as the corridor itself, and holds
# that corridor's flops, which are SDFHx1 after the scan swap, at the
# station density.
set flop_area [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] * \
                     [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getHeight] / double($dbu) / $dbu}]
proc range_bits {ranges} {
    set bits 0
    foreach {bus first last} $ranges {
        incr bits [expr {$last - $first + 1}]
    }
    return $bits
}
set corridor_bits [list \
    [expr {$margin_south / 2}]                                    $margin_south   [range_bits $passthrough_south] \
    [expr {$margin_south + $slice_height + $channel_height / 2}] $channel_height [range_bits $passthrough_channel] \
    [expr {$die_height - $margin_south / 2}]                      $margin_south   [range_bits $passthrough_north]]

foreach {station side} [list $station_west west $station_east east] {
    set region [odb::dbRegion_create $block ${station}_fence]
    foreach {centre corridor bits} $corridor_bits {
        set area   [expr {$bits * $flop_area / $station_density}]
        set height [expr {floor(min($bits * $passthrough_pitch, $corridor) / $row_height) * $row_height}]
        set width  [snap_up [expr {$area / $height}] $site_width]
        set y0 [expr {max($inset_y, min($die_height - $inset_y - $height, $centre - $height / 2))}]
        set y0 [expr {$inset_y + round(($y0 - $inset_y) / $row_height) * $row_height}]
        if {$side eq "west"} {
            set x0 $spine_left
        } else {
            set x0 [expr {$spine_right - $width}]
        }
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round(($x0 + $width) * $dbu)}] [expr {round(($y0 + $height) * $dbu)}]
        lappend placements [format "%-22s fence x %8.3f y %8.3f  %6.3f x %6.3f" \
                                $station $x0 $y0 $width $height]
    }
    set group [odb::dbGroup_create $region ${station}_group]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "${station}\[/._\]*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "floorplan: no instance of $station found"
    }
    lappend placements [format "%-22s %5d cells" $station $members]
}

# ============================================================================
# Outline report
# ============================================================================

set report [open $report_dir/floorplan_outline.rpt w]
puts $report [format "%-26s %10.3f x %.3f" "slice (um)" $slice_width $slice_height]
puts $report [format "%-26s %10.1f" "spine cell area (um2)" $cell_area]
puts $report [format "%-26s %10.3f" "spine width (um)" $spine_width]
puts $report [format "%-26s %10.3f" "spine x (um)" $spine_left]
puts $report [format "%-26s %10.1f" "spine utilization (%)" \
                   [expr {100.0 * $cell_area / ($spine_width * $spine_height)}]]
puts $report [format "%-26s %10.3f" "channel (um)" $channel_height]
puts $report [format "%-26s %10.3f x %.3f" "die (um)" $die_width $die_height]
puts $report [join $placements \n]
close $report
