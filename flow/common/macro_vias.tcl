# ============================================================================
# macro_vias.tcl : macro-grid V4 arrays with M4 enclosures legal on their own
# ============================================================================

# The V4 arrays that join a level's macro straps to the SRAMs' M4 supply
# bars are generated as tall as the bars (0.096 um, four times M4's minimum
# width) and as wide as the strap. Merged into a bar that is legal, but a
# DRC of the level without the SRAMs' pin shapes (the kit's memories have
# no layout) sees each enclosure alone, and an M4 shape under 0.481 um long
# may not be an even multiple of the minimum width tall (M4.W.3). A taller
# enclosure would reach past the bar and bend the merged M4 (M4.AUX.3), so
# each array is drawn again with its M4 enclosure longer by the given
# extension on either side of the strap: it stays inside the bar, keeps its
# cuts, and is legal on its own.
#
# The power grid stage runs this right after the grid is built, so that
# every later stage places and routes around the enclosures as drawn.

proc widen_macro_vias {extension_um} {
    set block [ord::get_db_block]
    set dbu   [[$block getTech] getDbUnitsPerMicron]
    set extension [expr {round($extension_um * $dbu)}]
    set changed 0
    set length 0
    foreach old [$block getVias] {
        if {![$old hasParams]} {
            continue
        }
        set params [$old getViaParams]
        if {[[$params getBottomLayer] getName] ne "M4" || [[$params getTopLayer] getName] ne "M5"
            || [$params getXBottomEnclosure] != 0} {
            continue
        }
        $params setXBottomEnclosure $extension
        set length [expr {[$params getXCutSize] + 2 * $extension}]
        set new [odb::dbVia_create $block "[$old getName]_m4w$length"]
        $new setViaGenerateRule [$old getViaGenerateRule]
        $new setViaParams $params
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] && [$box getBlockVia] eq $old} {
                        lassign [$box getViaXY] x y
                        set type [$box getWireShapeType]
                        odb::dbSBox_destroy $box
                        odb::dbSBox_create $swire $new $x $y $type
                        incr changed
                    }
                }
            }
        }
    }
    if {$changed == 0} {
        error "macro_vias: no M4-M5 via array of a macro grid found to redraw"
    }
    puts [format "macro_vias: %d V4 arrays redrawn with M4 enclosures %.3f um long" $changed \
              [expr {$length / double($dbu)}]]
}
