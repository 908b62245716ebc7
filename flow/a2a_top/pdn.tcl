# ============================================================================
# pdn.tcl : a2a_top power grid, spine rails to M9 mesh
# ============================================================================

# The crossing repeaters take their fixed places first, clear of the tap
# cells that the floorplan put down.
source flow/a2a_top/repeaters.tcl

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x     [expr {[$core xMin] / double($dbu)}]
set core_y     [expr {[$core yMin] / double($dbu)}]

set west_box [[$block findInst [lindex $slice_names 0]] getBBox]
set east_box [[$block findInst [lindex $slice_names 2]] getBBox]
set spine_left  [expr {[$west_box xMax] / double($dbu)}]
set spine_right [expr {[$east_box xMin] / double($dbu)}]

# Offsets count from the core's lower-left corner to a strap's centre line.
proc strap_offset {centre pitch origin} {
    set offset [expr {fmod($centre - $origin, $pitch)}]
    expr {$offset < 0 ? $offset + $pitch : $offset}
}

# ============================================================================
# Spine rails and straps
# ============================================================================

# M5 straps stay inside the spine, the first half a pitch in from its west
# edge.
set m5_count  [expr {int(floor(($spine_right - $spine_left) / $m5_pitch))}]
set m5_offset [expr {$spine_left + $m5_pitch / 2 - $core_x}]

# First strap of an alternating VDD/VSS pattern with VDD on the centre
# line, nearest the core's edge: its offset from the core and its net. The
# pattern then reaches both edges of the core alike, so the rows at the
# die's south and north edges have a strap of each net as near as those
# inside (run 21 had VSS 7.4 um from the south edge on M6 and 15.5 um on
# M8, and read the worst drop of each net on the spine's bottom rows).
proc first_strap {centre pitch origin half_width} {
    set half  [expr {$pitch / 2}]
    set steps [expr {int(floor(($centre - $origin - $half_width) / $half))}]
    list [expr {$centre - $steps * $half - $origin}] [expr {$steps % 2 ? "GROUND" : "POWER"}]
}

# M6 and M7 straps put VDD on the die's centre lines, as the slice does, so
# the pattern is the same on both sides of the spine.
lassign [first_strap [expr {$die_height / 2}] $m6_pitch $core_y [expr {$m6_width / 2}]] m6_offset m6_first
set m7_offset [strap_offset [expr {$die_width / 2}]  $m7_pitch $core_x]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
    -number_of_straps $m5_count -starts_with POWER
# That pattern leaves VSS 5.4 um inside the spine's west edge and VDD
# 3.8 um inside its east edge, and the cells in those columns fed through
# their thin rails (run 21: VSS 13.4 mV at the spine's south-west corner,
# VDD 10.8 mV at its south-east corner). One more strap at each edge takes
# the missing net to within 2.2 um of it.
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -offset [expr {$spine_left + $m5_edge_inset - $core_x}] -number_of_straps 1 -starts_with GROUND -nets VSS
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -offset [expr {$spine_right - 2 * $m5_edge_inset - $core_x}] -number_of_straps 1 -starts_with POWER -nets VDD

# The station rows in the west and east margins get two VDD and two VSS
# M5 straps each, an eighth of the row in from the ends and a quarter of
# the row apart, mirrored about the die's centre line. They take the rails
# up to the corridors' M6 straps. With one pair, a quarter of the row from
# either end, the rails from the far cells to their net's strap (3.2 um)
# took half of the west box's VSS drop (run 29: 3.9 of 7.8 mV with the
# top's cells alone); two pairs bring every cell within 1.6 um of each
# net. A second pair had taken too many tracks for the ECO's routing in
# run 22, where the boxes held 1,600 hold buffers more.
set box_width   [expr {$margin_west - [lindex $slice_halo 0] - $core_x}]
set box_spacing [expr {$box_width / 4 - $margin_m5_width}]
add_pdn_stripe -grid core -layer M5 -width $margin_m5_width -spacing $box_spacing -pitch [expr {$box_width / 2}] \
    -offset [expr {$box_width / 8}] -number_of_straps 2 -starts_with POWER
add_pdn_stripe -grid core -layer M5 -width $margin_m5_width -spacing $box_spacing -pitch [expr {$box_width / 2}] \
    -offset [expr {$die_width - 2 * $core_x - 7 * $box_width / 8}] -number_of_straps 2 -starts_with GROUND

# The core's M7 straps stop short of the margins, so each box side gets an
# M7 pair over its M5 pair, which takes the margin's M6 straps up to the
# mesh every 5.4 um of the box.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$box_width / 2 - $m7_width}] \
    -pitch [expr {2 * $box_width}] -offset [expr {$box_width / 4}] -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$box_width / 2 - $m7_width}] \
    -pitch [expr {2 * $box_width}] -offset [expr {$die_width - 2 * $core_x - 3 * $box_width / 4}] \
    -number_of_straps 1 -starts_with GROUND

add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset -starts_with $m6_first
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -starts_with POWER

# ============================================================================
# M8 and M9 mesh
# ============================================================================

# M9 follows the bump lattice. Each lattice column has a VDD strap west of
# its centre line and a VSS strap east of it, so every pad lies over a strap
# of its own rail. Between the pads of two columns stands one more pair,
# VSS then VDD, clear of both pads, so that the pair west of the first
# column puts VSS over the west margin, whose station 1 rows read the
# level's worst VSS drop (run 24: 12.3 mV against 9.2 mV VDD). M8 alternates VDD and VSS at an eighth
# of the lattice pitch, with VDD on the die's centre line.
source flow/a2a_top/bumps.tcl

set mesh_spacing [expr {2 * $bump_strap_offset - $mesh_width}]
set m9_offset [strap_offset [expr {[lindex $bump_columns 0] - $bump_strap_offset}] $bump_lattice $core_x]
lassign [first_strap [expr {$die_height / 2}] [expr {$bump_lattice / 4}] $core_y \
             [expr {$m8_width / 2}]] m8_offset m8_first

add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$bump_lattice / 8 - $m8_width}] \
    -pitch [expr {$bump_lattice / 4}] -offset $m8_offset -starts_with $m8_first
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $bump_lattice -offset $m9_offset -starts_with POWER

# The gap between the pads of two columns runs from half a pad east of one
# column to half a pad west of the next; the pair splits it in three equal
# spaces.
set between_space [expr {($bump_lattice - $bump_pad - 2 * $m9_between_width) / 3}]
set m9_between_offset [strap_offset [expr {[lindex $bump_columns 0] + $bump_pad / 2 + $between_space \
                                               + $m9_between_width / 2}] $bump_lattice $core_x]
add_pdn_stripe -grid core -layer M9 -width $m9_between_width -spacing $between_space \
    -pitch $bump_lattice -offset $m9_between_offset -starts_with GROUND

# ============================================================================
# Connections
# ============================================================================

# Cut pitches above M6 keep the via arrays inside the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The slices' supply pins are M6 straps across their width. The top's M7
# straps pass over them and drop a via array at every crossing.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
