# ============================================================================
# setup.tcl : libraries, level settings and design of a stage
# ============================================================================

set level      $::env(LEVEL)
set stage      $::env(STAGE)
set previous   $::env(PREVIOUS)
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/common/platform.tcl
source flow/$level/config.tcl

set_thread_count $::env(FLOW_THREADS)

# ============================================================================
# Corners and libraries
# ============================================================================

# A stage that writes a timing view loads its one corner alone.
if {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER)]
} else {
    set corners {ss tt ff}
}
define_corners {*}$corners
foreach corner $corners {
    set files [dict get $cell_libs $corner]
    if {[dict exists $macro_libs $corner]} {
        lappend files {*}[dict get $macro_libs $corner]
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
set setup_corner [lindex $corners 0]

# ============================================================================
# Design
# ============================================================================

if {$previous eq "synth"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $build_dir/synth/netlist.v
    link_design $top_module
} else {
    read_db $build_dir/$previous.odb
}

if {![info exists sdc_file]} {
    set sdc_file constraints/$level/func.sdc
}
read_sdc $sdc_file

# ============================================================================
# Parasitics, cells and layers
# ============================================================================

source $platform_dir/setRC.tcl

# Clock nets are estimated as M5, which the tree routes on, in place of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

set_dont_use $dont_use

# Tracks exist from the floorplan stage on.
if {$previous ne "synth"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ============================================================================
# Kept cells
# ============================================================================

# Cells that a level inserts itself are kept, with their nets, from the
# stage after the floorplan on, so that no repair buffers those nets.
if {[info exists kept_cells] && $stage ne "floorplan"} {
    set kept [get_cells -quiet $kept_cells]
    if {![llength $kept]} {
        error "setup: no cell matches kept_cells ($kept_cells)"
    }
    set_dont_touch $kept
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $kept]]
}

# ============================================================================
# Fences
# ============================================================================

# A level's fences serve its global placement alone. The legalizer keeps
# every cell that joins no group out of a fence, so port, clock and hold
# buffers would leave the fenced boxes, and the fences are taken down once
# the cells stand in them.
if {[info exists release_fences] && $release_fences && $stage ni {floorplan pdn scan gplace}} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# ============================================================================
# Hold cells
# ============================================================================

# Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which
# the platform's *xp* pattern bars from every other step: at FF an HB4xp67
# gives about 36 ps for the area of a BUFx4, whose 20 ps the repair took
# before.
#
# Their output stage is weak (xp67), so a delay cell that drives several
# loads can break the slew limit at SS (two did on the slice's SRAM write
# masks, 350 ps against 320). After the repair, each delay cell whose
# output slew exceeds hold_cell_slew_limit becomes the plain buffer
# hold_cell_fallback, which drives harder and delays about as much there,
# and a buffer that the repair resized to a delay cell goes back to its
# own cell. Hold repair's own buffers are named hold<n>. The repair then runs once
# more with the delay cells barred, to mend what the swaps took back.
proc with_hold_cells {script} {
    global dont_use hold_cells hold_cell_slew_limit hold_cell_fallback
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    if {![llength $hold_cells]} {
        uplevel 1 $script
        return
    }
    unset_dont_use [get_lib_cells $hold_cells]
    set code [catch {uplevel 1 $script} result]
    set_dont_use $dont_use
    if {$code} {
        error $result
    }
    set swapped 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $hold_cells} {
            continue
        }
        # The repair also sizes existing buffers (port buffers, setup
        # repair's buffers) to delay cells, which then drive their nets
        # weakly and were seen to cost 33 ps of setup at SS on the slice's
        # input hops; those go back to the cell they were.
        if {![regexp {^hold\d+$} [$inst getName]]} {
            set before $hold_cell_fallback
            if {[dict exists $masters [$inst getName]]} {
                set before [dict get $masters [$inst getName]]
            }
            replace_cell [get_cells [$inst getName]] $before
            incr resized
            continue
        }
        set slew [get_property [get_pins [$inst getName]/Y] slew_max]
        if {$slew > $hold_cell_slew_limit} {
            replace_cell [get_cells [$inst getName]] $hold_cell_fallback
            incr swapped
        }
    }
    puts "hold cells: $swapped delay cells over $hold_cell_slew_limit ps of slew became $hold_cell_fallback, $resized resized buffers went back"
    # What the swaps took back is mended by the same repair with plain
    # buffers only.
    if {$swapped + $resized} {
        uplevel 1 $script
    }
}

# ============================================================================
# Scan enable
# ============================================================================

# The mode's constraints hold the scan enable by case analysis, and repair
# passes over nets that carry a constant. The enable is freed while the
# script runs, so that its tree is buffered for slew, and the constraints
# are read again after it.
proc with_free_scan_enable {script} {
    global scan_enable sdc_file
    unset_case_analysis [get_ports $scan_enable]
    uplevel 1 $script
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
}

# ============================================================================
# Checkpoint and stage report
# ============================================================================

proc save_checkpoint {} {
    global build_dir stage
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
    write_db $build_dir/$stage.odb
}

proc report_stage {{timed 1}} {
    global report_dir stage setup_corner
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    set dbu [[$block getTech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master isEndCap] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set channel [open $report_dir/$stage.rpt w]
    puts $channel [format "%-22s %s" stage $stage]
    puts $channel [format "%-22s %d" cells $cells]
    puts $channel [format "%-22s %.1f" cell_area_um2 $cell_area]
    puts $channel [format "%-22s %.1f" macro_area_um2 $macro_area]
    if {$core_area > 0} {
        puts $channel [format "%-22s %.1f x %.1f" core_um [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
        puts $channel [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    }
    puts $channel [format "%-22s %.1f" slvt_share_pct [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
    if {$timed} {
        puts $channel [format "%-22s %.1f" wns_ps [sta::worst_slack -max]]
        puts $channel [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
    }
    close $channel

    set channel [open $report_dir/$stage.rpt]
    puts [read $channel]
    close $channel
}
