# ============================================================================
# pdn.tcl : power grid stage
# ============================================================================

source flow/common/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the level
source flow/$level/pdn.tcl
pdngen

# Macro-grid via arrays drawn legal on their own (macro_vias.tcl)
if {[info exists macro_via_m4_extension]} {
    source flow/common/macro_vias.tcl
    widen_macro_vias $macro_via_m4_extension
}

# Strap symmetry
# Core straps that reach the bottom edge (M5) or the east edge (M6) must lie
# symmetric about the centre lines, net by net, so that the abstract holds
# in R0 and MY.
set block  [ord::get_db_block]
set dbu    [[$block getTech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set asymmetric {}
set channel [open $report_dir/pdn_straps.rpt w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set centres {M5 {} M6 {}}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name eq "M5" && [$box yMin] <= $dbu} {
                dict lappend centres M5 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            } elseif {$layer_name eq "M6" && [$box xMax] >= [$die xMax] - 1} {
                dict lappend centres M6 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    foreach {layer_name span} [list M5 $width M6 $height] {
        set places [lsort -real -unique [lmap value [dict get $centres $layer_name] {format %.3f $value}]]
        set mirrored [lsort -real -unique [lmap value $places {format %.3f [expr {$span - $value}]}]]
        if {$places ne $mirrored} {
            lappend asymmetric "$net_name $layer_name"
        }
        puts $channel [format "%-4s %-3s %3d straps  first %8s  last %8s" $net_name $layer_name \
                           [llength $places] [lindex $places 0] [lindex $places end]]
        puts $channel "    $places"
    }
}
close $channel
if {[llength $asymmetric]} {
    error "pdn: straps not symmetric about the centre lines: $asymmetric"
}

report_stage 0
save_checkpoint
