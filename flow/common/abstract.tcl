# ============================================================================
# abstract.tcl : abstract LEF and one corner's timing view
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
set view_dir  $build_dir/abstract
file mkdir $view_dir

# The view is written from the constraints without their input drivers,
# because the model would count the driver of the clock port into every
# arc.
set channel [open constraints/$level/func.sdc]
set text [read $channel]
close $channel
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set sdc_file $view_dir/func_no_driver.sdc
set channel [open $sdc_file w]
puts $channel [join $kept \n]
close $channel

# A view of a stage after the tree times the built tree and counts the
# port budgets from its mean arrival. A routed stage is extracted as
# sign-off extracts it, so that the view's internal paths, which set its
# minimum period, read as the final stage reads them.
set routed [expr {$::env(PREVIOUS) in {route eco final}}]
if {$::env(PREVIOUS) in {cts route eco final}} {
    set ::clock_tree_built 1
}

source flow/common/setup.tcl

if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    source flow/common/signoff_rc.tcl
    set spef_file [file join [file dirname $view_dir] abstract_$corner.spef]
    extract_signoff_rc $spef_file
    file delete $spef_file
} else {
    estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# Mean insertion delay of each clock at the registers, which the level
# above balances its own registers to
if {[info exists ::clock_tree_built]} {
    source flow/common/arrival.tcl
    set channel [open $view_dir/${level}_$corner.insertion w]
    foreach clock [all_clocks] {
        set mean [mean_arrival $clock $corner]
        if {$mean ne ""} {
            puts $channel [format "%s %.1f" [get_name $clock] $mean]
        }
    }
    close $channel
}

if {$::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
