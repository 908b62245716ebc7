# ============================================================================
# arrival.tcl : clock arrival at register pins
# ============================================================================

# Mean of early and late arrival of a clock's rising edge at one pin, in ps
proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && $early ne "---"} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Mean arrival over a clock's edge-triggered registers, macros and clock
# gates left out
proc mean_arrival {clock corner} {
    set total 0.0
    set count 0
    set clock_name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set time [pin_arrival $pin $clock_name $corner]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : ""}]
}
