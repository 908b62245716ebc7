# ============================================================================
# flat_timing.tcl : timing across both levels with extracted parasitics
# ============================================================================

# Links the top's and the slice's final netlists into one design, reads each
# level's extracted parasitics (the slice's once for each of its four
# places) and times the top's constraints of one mode at one corner.

set build_root $::env(BUILD_ROOT)
set report_dir $build_root/flat
file mkdir $report_dir

set ::env(LEVEL_MACROS) "fakeram_256x128 fakeregfile_128x64"
set ::env(LEVEL_BLOCKS) ""
source flow/common/platform.tcl

# Libraries of one corner
set corner $::env(CORNER)
define_corners $corner
foreach file [concat [dict get $cell_libs $corner] [dict get $macro_libs $corner]] {
    read_liberty -corner $corner $file
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Both levels
foreach file [list $build_root/a2a_slice/final.v $build_root/a2a_top/final.v \
                   $build_root/a2a_slice/final.spef $build_root/a2a_top/final.spef] {
    if {![file exists $file]} {
        error "flat timing: $file is missing"
    }
}
read_verilog $build_root/a2a_slice/final.v
read_verilog $build_root/a2a_top/final.v
link_design -hier a2a_top

read_spef -corner $corner $build_root/a2a_top/final.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -corner $corner -path $slice $build_root/a2a_slice/final.spef
}

# Constraints of the mode, after the tree
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set suffix [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]
set ::clock_tree_built 1
read_sdc constraints/a2a_top/$mode.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Cells and macros of all levels
# ============================================================================

set logic_cells 0
set physical_cells 0
set macros 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(fakeram|fakeregfile)} $master]} {
        incr macros
    } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        incr physical_cells
    } else {
        incr logic_cells
    }
}

# ============================================================================
# Port registers against the mean arrival over both levels
# ============================================================================

# The port budgets count from the mean clock arrival. Flat, that mean takes
# in the slices' registers too, so the top's port registers are measured
# against it here.
proc pin_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && $early ne "---"} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
# In functional mode the scan ports carry no data, so their registers are
# held to the mean in shift mode only.
proc counts_in_mode {port mode} {
    expr {$mode ne "func" || ![string match scan_* [get_full_name $port]]}
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources && [counts_in_mode $port $mode]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {[counts_in_mode $port $mode]} {
        lappend data_outputs $port
    }
}
set port_cells {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
        dict set port_cells [get_full_name $cell] 1
    }
}

# Sign-off's bar on ASAP7: 5% of the period, or 30 ps where that is more
set port_offset 0.0
set port_limit ""
set mean_arrivals {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set limit [expr {max(30.0, 0.05 * [get_property $clock period])}]
    if {$port_limit eq "" || $limit < $port_limit} {
        set port_limit $limit
    }
    set total 0.0
    set count 0
    set port_times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set time [pin_arrival $pin $clock_name]
        if {$time eq ""} {
            continue
        }
        set total [expr {$total + $time}]
        incr count
        if {[dict exists $port_cells [get_full_name $cell]]} {
            lappend port_times [list [get_full_name $cell] $time]
        }
    }
    if {!$count} {
        continue
    }
    set mean [expr {$total / $count}]
    lappend mean_arrivals $clock_name [format %.1f $mean] $count
    foreach entry $port_times {
        lassign $entry name time
        if {abs($time - $mean) > abs($port_offset)} {
            set port_offset [expr {$time - $mean}]
            set port_worst "$name ($clock_name)"
        }
    }
}

# ============================================================================
# Figures
# ============================================================================

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set channel [open $report_dir/flat_$suffix.rpt w]
puts $channel [format "%-24s %s" corner $corner]
puts $channel [format "%-24s %s" mode $mode]
puts $channel [format "%-24s %.1f" setup_wns_ps [expr {$setup * 1e12}]]
puts $channel [format "%-24s %.1f" hold_wns_ps [expr {$hold * 1e12}]]
puts $channel [format "%-24s %d" logic_cells $logic_cells]
puts $channel [format "%-24s %d" physical_cells $physical_cells]
puts $channel [format "%-24s %d" macros $macros]
puts $channel [format "%-24s %.1f" port_register_offset_ps $port_offset]
puts $channel [format "%-24s %.1f" port_register_limit_ps $port_limit]
if {[info exists port_worst]} {
    puts $channel [format "%-24s %s" port_register_worst $port_worst]
}
foreach {clock_name mean count} $mean_arrivals {
    puts $channel [format "%-24s %s ps over %d registers" mean_arrival_$clock_name $mean $count]
}
close $channel
report_checks -path_delay max -group_path_count 5 -sort_by_slack > $report_dir/flat_${suffix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $report_dir/flat_${suffix}_hold.rpt
puts "flat timing at $corner in $mode: setup [format %.1f [expr {$setup * 1e12}]] ps,\
      hold [format %.1f [expr {$hold * 1e12}]] ps, port registers [format %.1f $port_offset] ps from the mean"
