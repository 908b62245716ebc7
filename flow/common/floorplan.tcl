# ============================================================================
# floorplan.tcl : outline, macros, pins and tap cells
# ============================================================================

source flow/common/setup.tcl

# Outline and macros
source flow/$level/floorplan.tcl

# Tracks
source $platform_dir/openRoad/make_tracks.tcl

# Pins
source flow/$level/pins.tcl

# Tap cells
# The kit wants a tap within 25 um along each row; rows are cut back by the
# halo around every macro.
if {![info exists macro_halo]} {
    set macro_halo {0 0}
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

report_stage 0
save_checkpoint
