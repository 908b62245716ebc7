# ============================================================================
# image.tcl : picture of a stage's layout
# ============================================================================

set level     $::env(LEVEL)
set stage     $::env(STAGE)
set build_dir $::env(BUILD_DIR)

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage.def

save_image -resolution 0.2 $::env(IMAGE)
