# ============================================================================
# scan.tcl : plain flops swapped to scan flops
# ============================================================================

source flow/common/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan enable net
# ============================================================================

set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
    error "scan: no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# ============================================================================
# Swap
# ============================================================================

# Synthesis leaves every flop a DFFHQN of the same drive and threshold as
# its SDFH twin. Both give QN as the inverse of the stored bit, so the
# swap keeps the function. The instance is made anew under its own name,
# because the two masters differ in their pins.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* $name]} {
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
        lappend unscanned "[$inst getName] ($name)"
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set inst_name [$inst getName]
    set nets {}
    set kept_nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        dict set nets $pin $net

        # A kept net refuses the swap's new connections, so its keep is
        # lifted while the flop is swapped.
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept_nets $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setDoNotTouch $dont_touch
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }

    # A flop inside a fence keeps its group, or the fence is left empty.
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

if {[llength $unscanned]} {
    error "scan: [llength $unscanned] registers have no scan twin: [lrange $unscanned 0 9]"
}

set channel [open $report_dir/scan_swap.rpt w]
puts $channel "swapped $swapped flops to SDFH"
close $channel
puts "scan: swapped $swapped flops to SDFH"

report_stage 0
save_checkpoint
