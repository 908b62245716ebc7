# ============================================================================
# block_clocks.tcl : hardened blocks' clock pins against the mean arrival
# ============================================================================

# Mean insertion delay of each clock inside a block, as its abstract stage
# wrote it for one corner
proc read_block_insertion {block_master corner} {
    global build_root
    set insertion_file $build_root/$block_master/abstract/${block_master}_$corner.insertion
    if {![file exists $insertion_file]} {
        error "block clocks: $insertion_file is missing"
    }
    set insertion {}
    set channel [open $insertion_file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] == 2} {
            dict set insertion {*}$line
        }
    }
    close $channel
    return $insertion
}

# After routing, the delay cell ahead of each block's clock pin takes the
# size of block_tune_cells that brings the block's mean arrival nearest this
# level's, on the wires as they are annotated. Only sizes change, so every
# change is a resized cell that the ECO routes again.
proc tune_block_delays {report_file} {
    global block setup_corner block_tune_cells
    set db [ord::get_db]
    set level_means {}
    set channel [open $report_file w]
    foreach block_master $::env(LEVEL_BLOCKS) {
        set insertion [read_block_insertion $block_master $setup_corner]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $block_master} {
                continue
            }
            dict for {clock_name block_mean} $insertion {
                if {![dict exists $level_means $clock_name]} {
                    dict set level_means $clock_name [mean_arrival [get_clocks $clock_name] $setup_corner]
                }
                set level_mean [dict get $level_means $clock_name]
                set pin [get_pins [$inst getName]/$clock_name]
                set driver [net_driver [[$inst findITerm $clock_name] getNet]]
                if {$driver eq "" || ![string match *_delay_* [[$driver getInst] getName]]} {
                    puts $channel [format "%-10s %-6s no delay cell" [$inst getName] $clock_name]
                    continue
                }
                set cell [$driver getInst]
                set before [[$cell getMaster] getName]
                set best $before
                set best_offset [expr {[pin_arrival $pin $clock_name $setup_corner] + $block_mean - $level_mean}]
                set start_offset $best_offset
                foreach candidate $block_tune_cells {
                    $cell swapMaster [$db findMaster $candidate]
                    set offset [expr {[pin_arrival $pin $clock_name $setup_corner] + $block_mean - $level_mean}]
                    if {abs($offset) < abs($best_offset)} {
                        set best $candidate
                        set best_offset $offset
                    }
                }
                $cell swapMaster [$db findMaster $best]
                puts $channel [format "%-10s %-6s %-22s -> %-22s registers %+6.1f -> %+6.1f ps from the mean" \
                                   [$inst getName] $clock_name $before $best $start_offset $best_offset]
            }
        }
    }
    close $channel
}
