# ============================================================================
# pdn.tcl : a2a_slice power grid, M1 to M6
# ============================================================================

set block  [ord::get_db_block]
set dbu    [[$block getTech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Straps alternate VDD and VSS at half the pitch, with a VDD strap on each
# centre line, so that the pattern is the same in R0 and MY and the top's
# M7 straps meet it in both. The first strap from the edge may be either
# net; the offset of add_pdn_stripe places its centre.
proc first_strap {span pitch strap_width} {
    set half [expr {$pitch / 2}]
    set steps [expr {int(floor(($span / 2 - $strap_width) / $half))}]
    set offset [expr {$span / 2 - $steps * $half}]
    list $offset [expr {$steps % 2 ? "GROUND" : "POWER"}]
}
lassign [first_strap $width $m5_pitch $m5_width] m5_offset m5_first
lassign [first_strap $height $m6_pitch $m6_width] m6_offset m6_first

# Offsets count from the core, which starts one row above the outline.
set m6_offset [expr {$m6_offset - $core_inset_y}]

# ============================================================================
# Core grid
# ============================================================================

# Each rail reaches M5 only through a via stack at a strap crossing, and a
# strong cell between two straps drops most of its current along the thin
# rail. The M5 straps are therefore wide and 0.864 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -starts_with $m5_first
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset -starts_with $m6_first \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $m5_m6_cut_pitch

# ============================================================================
# Macro grids
# ============================================================================

# The macros' supply pins are M4 bars across their width. M5 straps over
# each macro take them up to the core's M6 straps.
define_pdn_grid -name macros -macro -cells [list $bank_master $slot_master] -halo {0.54 0.27} \
    -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 0.6 -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch $m5_m6_cut_pitch
