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
# Pass-through station boxes
# ============================================================================

# Each station stands by its own pins: station 1 in the west margin and
# station 2 in the east margin, one box per corridor, so that the port hops
# are a few um long and the long run across the slices and the spine falls
# in the middle hop, which has the whole cycle. A box is as wide as the
# margin between the core edge and the slices' halo, centred on its
# corridor's pin window, and as tall as its bits need at the station
# density. Each bit takes a flop (SDFHx1 after the scan swap) and its port
# buffer. The channel itself keeps no rows.
set dbu_site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set bit_area 0.0
foreach master_name $station_bit_cells {
    set master [[ord::get_db] findMaster $master_name]
    set bit_area [expr {$bit_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc range_bits {ranges} {
    set bits 0
    foreach {bus first last} $ranges {
        incr bits [expr {$last - $first + 1}]
    }
    return $bits
}
set corridor_bits [list \
    south   [expr {$margin_south / 2}]                                    [range_bits $passthrough_south] \
    channel [expr {$margin_south + $slice_height + $channel_height / 2}] [range_bits $passthrough_channel] \
    north   [expr {$die_height - $margin_south / 2}]                      [range_bits $passthrough_north]]

set box_width [expr {$margin_west - [lindex $slice_halo 0] - $inset_x}]
set station_boxes {}
foreach {station side} [list $station_west west $station_east east] {
    if {$side eq "west"} {
        set x0 $inset_x
    } else {
        set x0 [expr {$die_width - $inset_x - $box_width}]
    }
    foreach {corridor centre bits} $corridor_bits {
        set rows_needed [expr {int(ceil($bits * $bit_area / $station_density / $box_width / $row_height))}]
        set height [expr {$rows_needed * $row_height}]
        set y0 [expr {max($inset_y, min($die_height - $inset_y - $height, $centre - $height / 2))}]
        set y0 [expr {$inset_y + round(($y0 - $inset_y) / $row_height) * $row_height}]
        lappend station_boxes [list $station $side $x0 $y0 [expr {$x0 + $box_width}] [expr {$y0 + $height}] \
                                   $bits $corridor]
    }
}

# ============================================================================
# Rows
# ============================================================================

# Cell rows stand in the spine and in the station boxes, so that the
# channel and the rest of the margins hold wires only.
set rows [$block getRows]
set row_site   [[lindex $rows 0] getSite]
set site_width_dbu [$row_site getWidth]
set site_width [expr {$site_width_dbu / double($dbu)}]
set spine_sites [expr {int(round(($spine_right - $spine_left) * $dbu / $site_width_dbu))}]
set spine_left_dbu [expr {int(round($spine_left * $dbu))}]
set box_sites [expr {int(round($box_width * $dbu / $site_width_dbu))}]
set index 0
foreach row $rows {
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    set row_y [lindex $origin 1]
    odb::dbRow_destroy $row
    odb::dbRow_create $block spine_row_$index $row_site $spine_left_dbu $row_y \
        $orientation HORIZONTAL $spine_sites $site_width_dbu
    foreach box $station_boxes {
        lassign $box station side x0 y0 x1 y1
        if {$row_y >= round($y0 * $dbu) && $row_y < round($y1 * $dbu) - 1} {
            odb::dbRow_create $block ${side}_row_$index $row_site [expr {int(round($x0 * $dbu))}] $row_y \
                $orientation HORIZONTAL $box_sites $site_width_dbu
        }
    }
    incr index
}

# ============================================================================
# Blockages
# ============================================================================

# Hard blockages cover the margins and the channel outside the station
# boxes, so that no cell or buffer lands between the slices or beside them.
# Each side is cut into strips around its boxes.
set blockages {}
foreach {side x_low x_high} [list west 0 $spine_left east $spine_right $die_width] {
    set boxes [lsort -real -index 3 [lmap box $station_boxes {
        if {[lindex $box 1] ne $side} continue
        set box
    }]]
    lassign [lindex $boxes 0] - - bx0 - bx1
    lappend blockages $x_low 0 $bx0 $die_height  $bx1 0 $x_high $die_height
    set y_low 0
    foreach box $boxes {
        lassign $box - - - y0 - y1
        if {$y0 > $y_low} {
            lappend blockages $bx0 $y_low $bx1 $y0
        }
        set y_low $y1
    }
    if {$y_low < $die_height} {
        lappend blockages $bx0 $y_low $bx1 $die_height
    }
}
foreach {x0 y0 x1 y1} $blockages {
    if {$x1 > $x0 && $y1 > $y0} {
        create_blockage -region [list $x0 $y0 $x1 $y1]
    }
}

# M2 is closed outside the spine and the station boxes, so that the
# pass-through bus crosses the channel and the margins on M4 and M6. M2 has
# twice the resistance of M4, and the router would otherwise fill the empty
# channel with it.
# The strips between the station boxes stay open, because the boxes'
# outermost rails run on their edges and get no via under an obstruction.
set m2 [[$block getTech] findLayer M2]
foreach {x0 y0 x1 y1} $blockages {
    if {$x1 > $x0 && $y1 > $y0 && ($x1 - $x0) > $box_width + 0.001} {
        odb::dbObstruction_create $block $m2 [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
}

# The slices' halo keeps rows and taps clear of their edges.
set macro_halo $slice_halo

# ============================================================================
# Station fences and spine repeaters
# ============================================================================

# Each corridor's station registers are fenced into that corridor's box.
# The register of pt_in_data[i] is data_out[i] in both stations.
proc corridor_of {bus bit} {
    foreach {corridor ranges} [list south $::passthrough_south channel $::passthrough_channel \
                                   north $::passthrough_north] {
        foreach {range_bus first last} $ranges {
            if {$range_bus eq $bus && $bit >= $first && $bit <= $last} {
                return $corridor
            }
        }
    }
    error "floorplan: $bus\[$bit\] lies in no pass-through corridor"
}

proc fence_group {name boxes} {
    set region [odb::dbRegion_create [ord::get_db_block] ${name}_fence]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
            [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    }
    return [odb::dbGroup_create $region ${name}_group]
}

set groups {}
foreach box $station_boxes {
    lassign $box station side x0 y0 x1 y1 bits corridor
    dict set groups $station $corridor [fence_group ${station}_$corridor [list [list $x0 $y0 $x1 $y1]]]
    lappend placements [format "%-22s fence x %8.3f y %8.3f  %6.3f x %6.3f  %3d bits  %s" \
                            $station $x0 $y0 [expr {$x1 - $x0}] [expr {$y1 - $y0}] $bits $corridor]
}

# Single-input cells on the way from a register pin to its port
proc port_path_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set next ""
        if {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set next [$other getInst]
                }
            }
        } else {
            set loads [lmap other [$net getITerms] {
                if {![$other isInputSignal]} continue
                set other
            }]
            if {[llength $loads] == 1} {
                set next [[lindex $loads 0] getInst]
            }
        }
        if {$next eq "" || ![regexp {^(INV|BUF)} [[$next getMaster] getName]]} {
            break
        }
        lappend cells $next
        foreach other [$next getITerms] {
            if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL" || [$other getNet] eq $net} {
                continue
            }
            set iterm $other
        }
        set net [$iterm getNet]
    }
    return $cells
}

# A repeater inserted after the driver of a net, which then drives the
# net's loads
proc insert_repeater {net name} {
    insert_buffer -buffer_cell $::passthrough_repeater -net [get_nets [$net getName]] \
        -buffer_name $name -net_name ${name}_input
    foreach iterm [$net getITerms] {
        if {[string match ${name}* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    error "floorplan: no repeater $name found on [$net getName]"
}

set members {}
set repeaters 0
foreach {station side} [list $station_west west $station_east east] {
    foreach inst [$block getInsts] {
        if {![string match "${station}\[/._\]*" [$inst getName]]} {
            continue
        }
        set found 0
        foreach {bus register} $station_registers {
            if {[regexp "^${station}\[/.\]${register}\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> bit]} {
                set corridor [corridor_of $bus $bit]
                [dict get $groups $station $corridor] addInst $inst
                dict incr members $station
                set found 1

                # Inverters and buffers between the register and its port
                # join the fence, or the placer may leave them in the spine.
                set port_pin [expr {$side eq "west" ? "D" : ([$inst findITerm QN] ne "NULL" ? "QN" : "Q")}]
                foreach cell [port_path_cells [$inst findITerm $port_pin]] {
                    [dict get $groups $station $corridor] addInst $cell
                }

                # Repeaters on the hop's side of the register: station 1's
                # register drives a launch repeater, which drives the west
                # crossing, and each station has a repeater at its spine
                # edge. repeaters.tcl gives them fixed places once the tap
                # cells stand.
                if {$side eq "west"} {
                    set net [[$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]] getNet]
                } else {
                    set net [[$inst findITerm D] getNet]
                }
                set label [string map {[ _ ] {}} ${bus}_$bit]
                if {$side eq "west"} {
                    insert_repeater $net ${label}_launch_west
                    incr repeaters
                }
                insert_repeater $net ${label}_repeater_$side
                incr repeaters
            }
        }
        if {!$found} {
            error "floorplan: [$inst getName] is no station register"
        }
    }
}
foreach station [list $station_west $station_east] {
    if {![dict exists $members $station]} {
        error "floorplan: no register of $station found"
    }
    lappend placements [format "%-22s %5d registers" $station [dict get $members $station]]
}
lappend placements [format "%-22s %5d" "crossing repeaters" $repeaters]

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
