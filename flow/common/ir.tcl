# ============================================================================
# ir.tcl : power and static IR drop of a level at the workload
# ============================================================================

# The final database is read at TT with its extracted wires, and the
# workload's switching activity from a simulation of the routed netlist in
# the bench (ACTIVITY, a SAIF file, under ACTIVITY_SCOPE). Every cell and
# SRAM draws the power of its Liberty view at that activity, as sign-off
# takes it; a hardened block draws the total power of its own analysis
# (BLOCK_POWER: the block's master and its ir.rpt). Each supply net is fed as sign-off
# feeds it: a block over its pin shapes on the top supply layer, the top at
# its bump points (BUMPS). Environment besides the stage's: ACTIVITY,
# ACTIVITY_SCOPE, BLOCK_POWER, BUMPS, CORNER=tt.

set ::clock_tree_built 1
source flow/common/setup.tcl

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set supply_volts 0.7

if {[info exists power_layer_rc]} {
    foreach {layer resistance} $power_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1.5e-01
    }
}

set spef $build_dir/final.spef
if {![file exists $spef]} {
    error "ir: $spef is missing; run the final stage first"
}
read_spef $spef
set_propagated_clock [all_clocks]

# ============================================================================
# Activity
# ============================================================================

set activity $::env(ACTIVITY)
if {![file exists $activity]} {
    error "ir: activity file $activity is missing"
}
read_saif -scope $::env(ACTIVITY_SCOPE) $activity

# The share of pins that the file annotates, as sign-off asks of its own
with_output_to_variable annotation {
    report_activity_annotation
}
puts $annotation
set annotated 0
set unannotated -1
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        if {$source eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    }
}
if {$unannotated < 0 || $annotated == 0} {
    error "ir: report_activity_annotation gave no count; the activity was not read"
}
set total [expr {$annotated + $unannotated}]
set annotated_pct [expr {100.0 * $annotated / $total}]
if {$annotated_pct < 90.0} {
    error [format "ir: the activity names only %.1f%% of the pins" $annotated_pct]
}

# ============================================================================
# Powers
# ============================================================================

set block_watts {}
foreach {master report} $::env(BLOCK_POWER) {
    set watts 0.0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "total_power_mw"} {
            set watts [expr {[lindex $line 1] / 1000.0}]
        }
    }
    close $channel
    if {$watts <= 0.0} {
        error "ir: $report gives no total_power_mw for $master"
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner tt
            incr count
        }
    }
    if {$count == 0} {
        error "ir: no instance of $master"
    }
    dict set block_watts $master [list $watts $count]
}
report_power -corner tt > $report_dir/ir_power.rpt
set power_w 0.0
set channel [open $report_dir/ir_power.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
        set power_w $value
    }
}
close $channel
if {$power_w <= 0.0} {
    error "ir: no total power in $report_dir/ir_power.rpt"
}
set block_w 0.0
dict for {master figures} $block_watts {
    lassign $figures watts count
    set block_w [expr {$block_w + $watts * $count}]
}

# ============================================================================
# Sources
# ============================================================================

# x, y, size in um and volts, one line a source
proc write_sources {file points volts} {
    set channel [open $file w]
    foreach {x y size} $points {
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    }
    close $channel
}

set sources {}
if {$::env(BUMPS) ne ""} {
    set channel [open $::env(BUMPS)]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] rail layer x y
        dict lappend sources $rail $x $y 1.0
    }
    close $channel
} else {
    # Squares every 2 um along each pin shape on the top supply layer
    foreach net_name {VDD VSS} {
        foreach bterm [[$block findNet $net_name] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $ir_source_layer} {
                        continue
                    }
                    set x0 [expr {[$box xMin] / double($dbu)}]
                    set x1 [expr {[$box xMax] / double($dbu)}]
                    set y0 [expr {[$box yMin] / double($dbu)}]
                    set y1 [expr {[$box yMax] / double($dbu)}]
                    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
                    set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
                    set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
                    set steps [expr {max(1, int(floor($length / 2.0)))}]
                    # Each square spans its step along the shape, so that
                    # the sources cover the whole shape.
                    set size [expr {max($width, $length / $steps)}]
                    for {set step 0} {$step < $steps} {incr step} {
                        set along [expr {($step + 0.5) * $length / $steps}]
                        if {$horizontal} {
                            dict lappend sources $net_name [expr {$x0 + $along}] [expr {($y0 + $y1) / 2}] $size
                        } else {
                            dict lappend sources $net_name [expr {($x0 + $x1) / 2}] [expr {$y0 + $along}] $size
                        }
                    }
                }
            }
        }
    }
}

# ============================================================================
# Drop
# ============================================================================

# The analysis joins no SRAM's supply pins to the grid: each SRAM's
# current lands on one M1 node of its own, and setting every SRAM's power
# to 0 changed no other node's voltage by 1 uV (run 29). A macro's node
# therefore reads its current through that node alone, not a drop of the
# grid, and the worst drop is taken over the other instances; the SRAMs'
# nodes are reported apart. Sign-off takes the SRAMs' current at their
# supply pins. A hardened block's current does reach the grid, at one
# node of its own (setting the slices' power to 0 moved the top's other
# nodes by up to 1.1 mV, run 29), and its nodes count.
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(LEVEL_MACROS)} {
        dict set macro_names [$inst getName] 1
    }
}

set drops {}
set macro_drops {}
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
    if {![dict exists $sources $net_name]} {
        error "ir: no source for $net_name"
    }
    set vsrc $report_dir/ir_sources_$net_name.txt
    write_sources $vsrc [dict get $sources $net_name] $volts
    analyze_power_grid -net $net_name -corner tt -vsrc $vsrc -voltage_file $report_dir/ir_$net_name.csv
    set worst 0.0
    set where {}
    set macro_worst 0.0
    set macro_where {}
    set read 0
    set channel [open $report_dir/ir_$net_name.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $volts)}]
        incr read
        if {[dict exists $macro_names [lindex $fields 0]]} {
            if {$drop > $macro_worst} {
                set macro_worst $drop
                set macro_where [lrange $fields 0 end-1]
            }
        } elseif {$drop > $worst} {
            set worst $drop
            set where [lrange $fields 0 end-1]
        }
    }
    close $channel
    if {$read == 0} {
        error "ir: $report_dir/ir_$net_name.csv holds no node"
    }
    dict set drops $net_name [list [expr {100.0 * $worst / $supply_volts}] [expr {1000.0 * $worst}] $where]
    dict set macro_drops $net_name [list [expr {1000.0 * $macro_worst}] $macro_where]
}

set channel [open $report_dir/ir.rpt w]
puts $channel [format "%-24s %s" activity "[file tail $activity] under $::env(ACTIVITY_SCOPE)"]
puts $channel [format "%-24s %.1f" annotated_pins_pct $annotated_pct]
puts $channel [format "%-24s %.2f" power_mw [expr {1000.0 * $power_w}]]
puts $channel [format "%-24s %.2f" block_power_mw [expr {1000.0 * $block_w}]]
puts $channel [format "%-24s %.2f" total_power_mw [expr {1000.0 * ($power_w + $block_w)}]]
dict for {net_name figures} $drops {
    lassign $figures percent millivolts where
    puts $channel [format "%-24s %.3f" ir_drop_[string tolower $net_name]_pct $percent]
    puts $channel [format "%-24s %.2f at %s" ir_drop_[string tolower $net_name]_mv $millivolts $where]
}
puts $channel [format "%-24s %d" macro_nodes_apart [dict size $macro_names]]
dict for {net_name figures} $macro_drops {
    lassign $figures millivolts where
    if {$where ne ""} {
        puts $channel [format "%-24s %.2f at %s" macro_node_[string tolower $net_name]_mv $millivolts $where]
    }
}
close $channel
set channel [open $report_dir/ir.rpt]
puts [read $channel]
close $channel
