# ============================================================================
# gplace.tcl : global placement
# ============================================================================

source flow/common/setup.tcl

# ============================================================================
# Port registers
# ============================================================================

# Registers whose D pin sits on the net of a listed input port join a group
# whose region is a band along the east edge, as tall as those pins. Left to
# the placer, they were pulled 40 to 90 um toward the logic they feed and
# missed setup on the port wire.
if {[info exists port_register_inputs]} {
    set block [ord::get_db_block]
    set dbu   [[$block getTech] getDbUnitsPerMicron]
    set die   [$block getDieArea]

    set registers {}
    set pin_low  ""
    set pin_high ""
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $port_register_inputs {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched || [$bterm getNet] eq "NULL"} {
            continue
        }
        set box [$bterm getBBox]
        if {$pin_low eq "" || [$box yMin] < $pin_low} {
            set pin_low [$box yMin]
        }
        if {$pin_high eq "" || [$box yMax] > $pin_high} {
            set pin_high [$box yMax]
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                dict set registers [$inst getName] $inst
            }
        }
    }

    if {[dict size $registers]} {
        set margin [expr {round(2.16 * $dbu)}]
        set region [odb::dbRegion_create $block port_registers]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region \
            [expr {[$die xMax] - round($port_register_depth * $dbu)}] [expr {max([$die yMin], $pin_low - $margin)}] \
            [$die xMax] [expr {min([$die yMax], $pin_high + $margin)}]
        set group [odb::dbGroup_create $region port_registers]
        dict for {name inst} $registers {
            $group addInst $inst
        }
        puts "gplace: [dict size $registers] port registers kept within $port_register_depth um of the east edge"
    }
}

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage
save_checkpoint
