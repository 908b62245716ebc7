# ============================================================================
# signoff_rc.tcl : routed wires extracted as sign-off extracts them
# ============================================================================

# The router's own extraction splits a long wire into short resistors with
# its capacitance spread along them. Sign-off takes OpenROAD's extractor,
# which keeps a straight run as one resistor with its capacitance at the far
# end. On a 145 um hop with no cell that doubles the wire delay, so the flow
# timed such hops 38 ps more optimistically than sign-off. The routed design
# is therefore written as DEF and extracted by OpenROAD with the platform's
# rules and via resistances, and the timer reads that SPEF at every corner.

# Via resistance of the platform, as setRC.tcl left it in the database
proc cut_resistances {} {
    set values {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
            lappend values [$layer getName] [$layer getResistance]
        }
    }
    return $values
}

proc extract_signoff_rc {spef} {
    global build_dir stage corners platform_dir tech_lef cell_lefs macro_lefs

    if {![info exists ::env(EXTRACTOR)] || $::env(EXTRACTOR) eq ""} {
        error "signoff_rc: EXTRACTOR is not set, so the routed wires cannot be extracted as sign-off extracts them"
    }
    set cuts [cut_resistances]
    if {![llength $cuts]} {
        error "signoff_rc: no via layer has a resistance; source the platform's setRC.tcl first"
    }

    set def $build_dir/${stage}_extract.def
    set log $build_dir/logs/${stage}_extract.log
    write_def $def

    set ::env(EXTRACT_LEFS)  [concat [list $tech_lef] $cell_lefs $macro_lefs]
    set ::env(EXTRACT_DEF)   $def
    set ::env(EXTRACT_CUTS)  $cuts
    set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
    set ::env(EXTRACT_SPEF)  $spef
    file delete $spef
    if {[catch {exec {*}$::env(EXTRACTOR) -no_splash -exit -threads $::env(FLOW_THREADS) \
                    flow/common/extract_rc.tcl > $log 2>@1} message]} {
        error "signoff_rc: extraction failed, see $log: $message"
    }
    if {![file exists $spef]} {
        error "signoff_rc: extraction wrote no $spef, see $log"
    }
    file delete $def

    # The kit has one set of rules, so every corner reads the same file.
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
