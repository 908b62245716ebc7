# ============================================================================
# handoff_sdc.tcl : stand-alone constraints of a level and mode for hand-off
# ============================================================================

# The project's constraint files pick each clock's port-budget reference
# (the register nearest the mean clock arrival) with a helper that the
# sign-off installation provides, so they cannot be read where that helper
# is missing. This script reads a level's final database with its extracted
# wires at every corner, reads the mode's constraints as the final stage
# does, and writes them out again as plain SDC: every reference pin, loop
# and variable resolved, and nothing sourced.

set mode $::env(MODE)
set out  $::env(SDC_OUT)
set sdc_file constraints/$::env(LEVEL)/$mode.sdc
set ::clock_tree_built 1

source flow/common/setup.tcl

set spef $build_dir/final.spef
if {![file exists $spef]} {
    error "handoff_sdc: $spef is missing; run the final stage first"
}
foreach corner $corners {
    read_spef -corner $corner $spef
}

# Read again on the extracted design, as the final stage reads them, so
# that the reference registers are chosen on real wires.
source $sdc_file
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 $out

# The driving cells are written with the library of the first corner. A
# chip team reads one corner at a time, so the library is left out and
# the cell is found in whichever corner is loaded.
set channel [open $out]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
# Library cells are named by their library, which for the slice's views
# carries the corner: any library of the loaded corner serves.
set any_library "get_lib_cells \{*/"
regsub -all {get_lib_cells \{[^/\}]+/} $text $any_library text
set channel [open $out w]
puts -nonewline $channel $text
close $channel

# The written file must stand alone (plain_sdc.tcl).
source flow/common/plain_sdc.tcl
set commands [check_plain_sdc $out]
set channel [open $out]
set text [read $channel]
close $channel
set references [regexp -all -line -- {-reference_pin} $text]
puts "handoff_sdc: wrote $out ($mode, $commands commands, [llength [all_clocks]] clocks, $references with a reference pin)"
