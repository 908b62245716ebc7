# ============================================================================
# hold_trim.tcl : smaller delay cells on paths that miss setup
# ============================================================================

# Hold cells added against an earlier clock or on estimated wires can leave
# far more hold slack at FF than the margin, on paths that then miss setup
# at SS, where the kit's delay cells are up to 2.9 times slower (release 1.3
# west station inputs: 40 ps of hold slack at FF against -38.8 ps of setup).
# Each hold cell on such a path steps down hold_trim_ladder, one cell at a
# time, while every endpoint that it feeds keeps the hold margin and the
# path gains setup. Returns the number of cells changed.
proc trim_hold_cells {report_file} {
    global setup_corner setup_margin hold_margin hold_trim_ladder
    set changed 0
    set channel [open $report_file w]
    set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                   -slack_max $setup_margin -corner $setup_corner]
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[string match hold* [get_full_name $cell]] &&
                [get_property [get_lib_cells -of_objects $cell] name] in $hold_trim_ladder} {
                lappend cells $cell
            }
        }
        foreach cell $cells {
            set fed [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
                         -endpoints_only -flat]
            while {[get_property $endpoint slack_max] < $setup_margin} {
                set master [get_property [get_lib_cells -of_objects $cell] name]
                set index [lsearch -exact $hold_trim_ladder $master]
                if {$index < 0 || $index == [llength $hold_trim_ladder] - 1} {
                    break
                }
                set smaller [lindex $hold_trim_ladder [expr {$index + 1}]]
                set setup_before [get_property $endpoint slack_max]
                replace_cell $cell $smaller
                set hold_after ""
                foreach pin $fed {
                    set slack [get_property $pin slack_min]
                    if {$hold_after eq "" || $slack < $hold_after} {
                        set hold_after $slack
                    }
                }
                set setup_after [get_property $endpoint slack_max]
                if {$hold_after eq "" || $hold_after < $hold_margin || $setup_after <= $setup_before} {
                    replace_cell $cell $master
                    break
                }
                puts $channel [format "%-40s %-22s -> %-22s setup %6.1f -> %6.1f ps, hold %6.1f ps at %s" \
                    [get_full_name $cell] $master $smaller $setup_before $setup_after $hold_after \
                    [get_full_name $endpoint]]
                incr changed
            }
        }
    }
    puts $channel "trimmed $changed"
    close $channel
    return $changed
}
