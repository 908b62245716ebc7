# ============================================================================
# flat_timing.tcl : timing across both levels with extracted parasitics
# ============================================================================

# Links the top's and the slice's final netlists into one design, reads each
# level's extracted parasitics (the slice's once for each of its four
# places) and times the top's functional constraints at one corner.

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

# Constraints after the tree
set ::clock_tree_built 1
read_sdc constraints/a2a_top/func.sdc
set_propagated_clock [all_clocks]

# Figures
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set channel [open $report_dir/flat_$corner.rpt w]
puts $channel [format "%-16s %s" corner $corner]
puts $channel [format "%-16s %.1f" setup_wns_ps [expr {$setup * 1e12}]]
puts $channel [format "%-16s %.1f" hold_wns_ps [expr {$hold * 1e12}]]
close $channel
report_checks -path_delay max -group_path_count 5 -sort_by_slack > $report_dir/flat_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $report_dir/flat_${corner}_hold.rpt
puts "flat timing at $corner: setup [format %.1f [expr {$setup * 1e12}]] ps, hold [format %.1f [expr {$hold * 1e12}]] ps"
