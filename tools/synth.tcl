# ============================================================================
# synth.tcl : synthesis of one level at the SS corner
# ============================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set out_dir    $build_dir/synth
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM

set_thread_count $::env(FLOW_THREADS)

# Libraries
# RVT comes first, so that flops, clock buffers and the time unit (ps) are
# taken from it. Macros and hardened blocks are read last.
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}

set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set macro_names $::env(LEVEL_MACROS)
set block_names $::env(LEVEL_BLOCKS)
foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
    read_lef $platform/lef/$macro.lef
}
foreach block $block_names {
    read_liberty $build_root/$block/abstract/${block}_ss.lib
    read_lef $build_root/$block/abstract/$block.lef
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, so every flop stays a DFFHQN for the scan swap.
# Scan flops and clock gates come only from the RTL or the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# SLVT cells count as larger by this share, which holds their use under the
# cap of 35% of the cells.
set_layout_estimate -figures {leak_price 0.5}

# Register policy
# Registers pair by name with the RTL and keep its polarity, so that the
# sign-off RTL check and the equivalence proof can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# The package comes first. A module of a macro or hardened block that a
# source also declares (a simulation model) stays a black box.
set sources $::env(LEVEL_RTL)
foreach name [concat $macro_names $block_names] {
    foreach file $sources {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regexp "(^|\n)\\s*module\\s+$name\\M" $text]} {
            read_rtl -blackbox $name
            break
        }
    }
}
read_rtl -top $level -ignore_assertions $sources
link_design

read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

synthesize

# Netlist and reports
write_netlist $out_dir/netlist.v
report_results                        > $out_dir/results.rpt
report_checks -path_count 20          > $out_dir/paths.rpt
report_cell_usage                     > $out_dir/cells.rpt
report_design_area                    > $out_dir/area.rpt

# SLVT share, at most 35% of the cells of each level
set channel [open $out_dir/netlist.v]
set text [read $channel]
close $channel
set cells [regexp -all -line {^\s*[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)\s} $text]
set slvt  [regexp -all -line {^\s*[A-Za-z0-9_]+_ASAP7_75t_SL\s} $text]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set channel [open $out_dir/vt.rpt w]
puts $channel [format "cells %d  slvt %d  slvt_share_pct %.1f" $cells $slvt $share]
close $channel
puts [format "SLVT share: %.1f%% of %d cells" $share $cells]
if {$share > 35.0} {
    error "SLVT share [format %.1f $share]% is above the 35% cap"
}
