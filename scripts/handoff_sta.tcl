# ============================================================================
# handoff_sta.tcl : one plain timing session on the hand-off views
# ============================================================================

# Reads only what the hand-off folder holds (netlist, SPEF, stand-alone SDC
# and, at the top, the slice's Liberty view) with the kit's Liberty of one
# corner, in OpenSTA with no project script loaded, and reports the worst
# setup and hold slack and the constraint checks. Environment: HANDOFF_DIR,
# LEVEL, MODE, CORNER, LEVEL_MACROS, FLOW_HOME.
#
#     sta -no_splash -exit scripts/handoff_sta.tcl

set handoff $::env(HANDOFF_DIR)
set level   $::env(LEVEL)
set mode    $::env(MODE)

set ::env(LEVEL_BLOCKS) ""
source flow/common/platform.tcl
set corner  $::env(CORNER)

set files [dict get $cell_libs $corner]
if {[dict exists $macro_libs $corner]} {
    lappend files {*}[dict get $macro_libs $corner]
}
if {$level eq "a2a_top"} {
    lappend files $handoff/lib/a2a_slice_$corner.lib
}
foreach file $files {
    if {![file exists $file]} {
        error "handoff_sta: $file is missing"
    }
    read_liberty $file
}

foreach file [list $handoff/netlist/$level.v $handoff/spef/$level.spef $handoff/sdc/$level.$mode.sdc] {
    if {![file exists $file]} {
        error "handoff_sta: $file is missing"
    }
}
read_verilog $handoff/netlist/$level.v
link_design $level
read_spef $handoff/spef/$level.spef
read_sdc $handoff/sdc/$level.$mode.sdc

# Constraint checks: clocks on every register, no loop and no clock fault;
# each problem counts. In functional mode every endpoint must be
# constrained too. Shift mode times the scan paths alone, so its
# unconstrained endpoints (the functional ports and the data pins) are
# counted and reported, not failed.
with_output_to_variable checks {
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
}
puts $checks
set problems [regexp -all -line {^Warning: There (is|are) } $checks]
with_output_to_variable unconstrained {
    check_setup -unconstrained_endpoints
}
set open_endpoints 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained -> open_endpoints
puts "unconstrained endpoints: $open_endpoints"
if {$mode eq "func" && $open_endpoints > 0} {
    puts $unconstrained
    incr problems
}

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts [format "handoff_sta: %s %s %s setup %.1f ps hold %.1f ps, %d unconstrained endpoints, %d constraint problems" \
          $level $mode $corner $setup $hold $open_endpoints $problems]
if {$problems} {
    error "handoff_sta: $level $mode $corner: check_setup found $problems problems"
}
