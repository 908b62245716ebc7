# ============================================================================
# plain_sdc.tcl : a constraint file that stands alone
# ============================================================================

# Returns the number of commands in an SDC file, and fails on a line that
# is not a plain constraint command (a source, a procedure of a helper, a
# variable or a loop) and on a file with no command.
#
#     tclsh: source flow/common/plain_sdc.tcl; check_plain_sdc FILE

proc check_plain_sdc {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    # A command may go on over lines that end with a backslash.
    regsub -all {\\\n} $text { } text
    set commands 0
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        set word [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        if {![regexp {^(create_clock|create_generated_clock|current_design|group_path|set_[a-z_]+)$} $word]
            || [regexp {\$[A-Za-z:_\{]} [regsub -all {\{[^\}]*\}} $line {}]]} {
            error "plain_sdc: $file command $number is no plain constraint: $line"
        }
        incr commands
    }
    if {$commands == 0} {
        error "plain_sdc: $file holds no constraint"
    }
    return $commands
}
