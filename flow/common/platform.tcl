# ============================================================================
# platform.tcl : ASAP7 files and cell choices of the flow
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Liberty by corner
# RVT first, so that buffers and flops that the layout adds are RVT.
set corner_tags {ss SS tt TT ff FF}
foreach {corner tag} $corner_tags {
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    dict set cell_libs $corner $files
}

# Macros of the kit, with a typical view only
set macro_lefs {}
set macro_libs {}
foreach macro $::env(LEVEL_MACROS) {
    lappend macro_lefs $platform_dir/lef/$macro.lef
    foreach {corner tag} $corner_tags {
        dict lappend macro_libs $corner $lib_dir/$macro.lib
    }
}

# Hardened blocks, by their abstract
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
foreach block $::env(LEVEL_BLOCKS) {
    lappend macro_lefs $build_root/$block/abstract/$block.lef
    foreach {corner tag} $corner_tags {
        dict lappend macro_libs $corner $build_root/$block/abstract/${block}_$corner.lib
    }
}

set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
# Delay cells that hold repair may take (see with_hold_cells in setup.tcl)
set hold_cells  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_cell_slew_limit 260
set hold_cell_fallback   BUFx2_ASAP7_75t_R
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG* DFFASRHQN*}
set row_height  0.270
