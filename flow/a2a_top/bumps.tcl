# ============================================================================
# bumps.tcl : bump lattice and IR feed points of a2a_top
# ============================================================================

# Bumps stand on a square lattice, alternating VDD and VSS like a
# chessboard, so each rail's bumps are 43.2 um apart along a row and
# 30.5 um apart on the diagonal. Each pad is modelled as five feed points
# along the M9 strap of its rail under the pad.
set bump_lattice      21.6
set bump_pad          16.0
set bump_strap_offset 3.6
set bump_points       {-7.0 -3.5 0.0 3.5 7.0}

# rail  lattice parity  strap offset from the lattice column
set bump_rails {
    VDD  0  -3.6
    VSS  1   3.6
}

# ============================================================================
# Lattice over this die
# ============================================================================

# The lattice covers the whole die. It takes as many columns and rows as
# fit with every pad inside the die, centred, so the outermost bumps stand
# the same distance from opposite edges. The south-west bump is VDD.
set bump_block [ord::get_db_block]
set bump_dbu   [[$bump_block getTech] getDbUnitsPerMicron]
set bump_die   [$bump_block getDieArea]
set bump_width  [expr {[$bump_die xMax] / double($bump_dbu)}]
set bump_height [expr {[$bump_die yMax] / double($bump_dbu)}]

proc lattice_lines {span pad_reach} {
    set count [expr {int(floor(($span - 2 * $pad_reach) / $::bump_lattice + 1e-9)) + 1}]
    set first [expr {($span - ($count - 1) * $::bump_lattice) / 2}]
    set lines {}
    for {set index 0} {$index < $count} {incr index} {
        lappend lines [expr {$first + $index * $::bump_lattice}]
    }
    return $lines
}
# A pad reaches half its width from its strap, which stands beside the
# column, so columns keep the strap offset more from the edges than rows.
set bump_columns [lattice_lines $bump_width  [expr {$bump_pad / 2 + $bump_strap_offset}]]
set bump_rows    [lattice_lines $bump_height [expr {$bump_pad / 2}]]

set bump_sites   {}
set bump_sources {}
for {set row 0} {$row < [llength $bump_rows]} {incr row} {
    set y [lindex $bump_rows $row]
    for {set column 0} {$column < [llength $bump_columns]} {incr column} {
        set x [lindex $bump_columns $column]
        foreach {rail parity offset} $bump_rails {
            if {($row + $column) % 2 == $parity} {
                lappend bump_sites [list $rail [format %.3f $x] [format %.3f $y]]
                foreach point $bump_points {
                    dict lappend bump_sources $rail \
                        [list M9 [format %.3f [expr {$x + $offset}]] [format %.3f [expr {$y + $point}]]]
                }
            }
        }
    }
}

if {[info exists report_dir]} {
    set report [open $report_dir/bumps.tsv w]
    puts $report "rail\tlayer\tx_um\ty_um"
    dict for {rail points} $bump_sources {
        foreach point $points {
            puts $report "$rail\t[join $point \t]"
        }
    }
    close $report
}

# ============================================================================
# Feed points on the grid
# ============================================================================

# Once the grid is built, every feed point must lie on an M9 wire of its
# own rail.
set bump_misses 0
set bump_checked 0
dict for {rail points} $bump_sources {
    set boxes {}
    foreach swire [[$bump_block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $boxes]} {
        continue
    }
    foreach point $points {
        lassign $point - x y
        set x [expr {round($x * $bump_dbu)}]
        set y [expr {round($y * $bump_dbu)}]
        set inside 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set inside 1
                break
            }
        }
        incr bump_checked
        if {!$inside} {
            incr bump_misses
        }
    }
}
if {$bump_misses} {
    error "bumps: $bump_misses of $bump_checked feed points miss the M9 straps of their rail"
}
