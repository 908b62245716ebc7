# ============================================================================
# floorplan.tcl : a2a_slice outline and macro placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# ============================================================================
# Outline from the synthesized area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set width  [snap_up [expr {sqrt($core_target / $aspect_ratio)}] $width_step]
set height [snap_up [expr {$width * $aspect_ratio}] $height_step]
if {[info exists outline_width]} {
    set width  $outline_width
    set height $outline_height
}

# ============================================================================
# Macro columns
# ============================================================================

# From the outer (west) edge inwards: two columns of banks, two columns of
# slot macros, then the macro-free band along the spine edge. Every macro
# is mirrored (MY), so its pin edge faces east into a channel.
set banks [instances_of $block $bank_master]
set slots [instances_of $block $slot_master]
set bank_master_db [[ord::get_db] findMaster $bank_master]
set slot_master_db [[ord::get_db] findMaster $slot_master]
set bank_width  [expr {[$bank_master_db getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master_db getHeight] / double($dbu)}]
set slot_width  [expr {[$slot_master_db getWidth] / double($dbu)}]
set slot_height [expr {[$slot_master_db getHeight] / double($dbu)}]

set column_x {}
set x 0.0
foreach {column_width channel} [list $bank_width $bank_channel $bank_width $bank_channel \
                                    $slot_width $slot_channel $slot_width $slot_channel] {
    lappend column_x $x
    set x [snap_up [expr {$x + $column_width + $channel}] $macro_x_grid]
}
set band_x $x

# A slice too narrow for the macro columns and a logic band grows to fit.
if {$width - $band_x < $logic_band_least} {
    set width  [snap_up [expr {$band_x + $logic_band_least}] $width_step]
    puts "floorplan: width raised to $width um for the macro columns"
}

set banks_per_column [expr {[llength $banks] / 2}]
set slots_per_column [expr {[llength $slots] / 2}]
set column_height [expr {max($banks_per_column * ($bank_height + $macro_gap_least), \
                             $slots_per_column * ($slot_height + $macro_gap_least)) + $macro_gap_least}]
if {$height < $column_height} {
    set height [snap_up $column_height $height_step]
    puts "floorplan: height raised to $height um for the macro columns"
}
set bank_gap [expr {($height - $banks_per_column * $bank_height) / ($banks_per_column + 1)}]
set slot_gap [expr {($height - $slots_per_column * $slot_height) / ($slots_per_column + 1)}]
if {$bank_gap < $macro_gap_least || $slot_gap < $macro_gap_least} {
    error "floorplan: macro gaps of $bank_gap and $slot_gap um are below $macro_gap_least um"
}

# The rows stop one row short of the south and north edges. The outermost
# rails get via stacks to M5 at every strap, and on the edge their
# enclosures would stand 23 nm outside the outline that the abstract gives.
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $core_inset_y $width [expr {$height - $core_inset_y}]] -site $site

# ============================================================================
# Macro placement
# ============================================================================

# Inner bank column first, so that the lower bank numbers sit nearer the logic.
set placements {}
foreach {column instances macro_height gap} [list \
        1 [lrange $banks 0 [expr {$banks_per_column - 1}]] $bank_height $bank_gap \
        0 [lrange $banks $banks_per_column end] $bank_height $bank_gap \
        2 [lrange $slots 0 [expr {$slots_per_column - 1}]] $slot_height $slot_gap \
        3 [lrange $slots $slots_per_column end] $slot_height $slot_gap] {
    set index 0
    foreach inst $instances {
        set y [expr {round(($gap + $index * ($macro_height + $gap)) / $macro_y_grid) * $macro_y_grid}]
        set x [lindex $column_x $column]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
        $inst setPlacementStatus FIRM
        lappend placements [format "%-28s %-20s column %d  x %8.3f  y %8.3f  MY" \
                                [$inst getName] [[$inst getMaster] getName] $column $x $y]
        incr index
    }
}

# Every signal pin of a macro must face east, towards the logic.
foreach inst [concat $banks $slots] {
    set east [[$inst getBBox] xMax]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[[$iterm getBBox] xMax] != $east} {
            error "floorplan: pin [$iterm getName] of [$inst getName] does not face east"
        }
    }
}

# ============================================================================
# Outline report
# ============================================================================

set channel [open $report_dir/floorplan_outline.rpt w]
puts $channel [format "%-26s %10.1f" "cell area (um2)" $cell_area]
puts $channel [format "%-26s %10.1f" "macro area (um2)" $macro_area]
puts $channel [format "%-26s %10.1f" "core target (um2)" $core_target]
puts $channel [format "%-26s %10.3f" "width (um)" $width]
puts $channel [format "%-26s %10.3f" "height (um)" $height]
puts $channel [format "%-26s %10.3f" "aspect" [expr {$height / $width}]]
puts $channel [format "%-26s %10.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts $channel [format "%-26s %s" "column x (um)" $column_x]
puts $channel [format "%-26s %10.3f" "logic band x (um)" $band_x]
puts $channel [format "%-26s %10.3f" "logic band width (um)" [expr {$width - $band_x}]]
puts $channel [format "%-26s %10.3f" "bank gap (um)" $bank_gap]
puts $channel [format "%-26s %10.3f" "slot gap (um)" $slot_gap]
puts $channel [join $placements \n]
close $channel
