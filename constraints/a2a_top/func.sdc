# ============================================================================
# func.sdc : a2a_top functional mode constraints
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty files.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 640  -waveform {0 320} [get_ports clk]
create_clock -name axi_clk -period 1280 -waveform {0 640} [get_ports axi_clk]

# axi_clk is divided from clk outside the block and rises on clk edges, so
# both clocks stay one synchronous family with no groups between them.

set_clock_uncertainty -setup 19 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The chip may bring axi_clk to its pin up to pin_phase_window ps before or
# after the clk edge it is aligned with. Paths between the two clocks carry
# that window on top of the common uncertainty, in both directions.
set pin_phase_window 25
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -setup [expr {19 + $pin_phase_window}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -hold  [expr {8 + $pin_phase_window}]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The slices' SRAMs have a typical view only, so the slice instances and,
# in a flat analysis, the SRAMs themselves are derated by 10%.
foreach master {a2a_slice fakeram_256x128 fakeregfile_128x64} {
    set typical_only [get_lib_cells -quiet */$master]
    if {[llength $typical_only]} {
        set_timing_derate -early 0.90 -cell_delay $typical_only
        set_timing_derate -late  1.10 -cell_delay $typical_only
    }
}

# ============================================================================
# Mode
# ============================================================================

# scan_en is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port environment
# ============================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# ============================================================================
# Ingress lanes (clk)
# ============================================================================

set ingress_in  [get_ports -filter "direction == input"  ig*]
set ingress_out [get_ports -filter "direction == output" ig*]
set_input_delay  {*}$core_clock -max 256 $ingress_in
set_input_delay  {*}$core_clock -min 0   $ingress_in
set_output_delay {*}$core_clock -max 256 $ingress_out
set_output_delay {*}$core_clock -min 0   $ingress_out

# ============================================================================
# Egress lanes (clk)
# ============================================================================

set egress_in  [get_ports -filter "direction == input"  eg*]
set egress_out [get_ports -filter "direction == output" eg*]
set_input_delay  {*}$core_clock -max 320 $egress_in
set_input_delay  {*}$core_clock -min 0   $egress_in
set_output_delay {*}$core_clock -max 320 $egress_out
set_output_delay {*}$core_clock -min 0   $egress_out

# ============================================================================
# Pass-through bus (clk)
# ============================================================================

set passthrough_in  [get_ports {pt_in_data* pt_in_ctrl*}]
set passthrough_out [get_ports {pt_out_data* pt_out_ctrl*}]
set_input_delay  {*}$core_clock -max 288 $passthrough_in
set_input_delay  {*}$core_clock -min 0   $passthrough_in
set_output_delay {*}$core_clock -max 288 $passthrough_out
set_output_delay {*}$core_clock -min 0   $passthrough_out

# ============================================================================
# AXI4-Lite (axi_clk)
# ============================================================================

set axi_in  [get_ports -filter "direction == input"  s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_clock -max 640 $axi_in
set_input_delay  {*}$axi_clock -min 0   $axi_in
set_output_delay {*}$axi_clock -max 640 $axi_out
set_output_delay {*}$axi_clock -min 0   $axi_out

# ============================================================================
# Resets
# ============================================================================

# rst_n is asynchronous and enters a sync_cell chain on clk. Its input delay
# only names the capturing clock. The path to the first stage is bounded to
# one clk period, so that the synchronizer sees the edge within a cycle, and
# has no hold check because the input has no relation to the clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 640 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous and enters a sync_cell chain on axi_clk. It is
# bounded to one clk period like rst_n, and has no hold check for the same
# reason.
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay 640 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# ============================================================================
# Scan ports
# ============================================================================

# The scan ports carry no information while scan_en is low, and the shift
# mode holds them to their budgets. Here they keep a token 32 ps outside the
# block, so that every endpoint is still timed without an exception. Chain 7
# holds the spine's axi_clk registers.
set scan_outside 32
set axi_chain_in   [get_ports {scan_in[7]}]
set axi_chain_out  [get_ports {scan_out[7]}]
set core_chain_in  {}
set core_chain_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    if {$chain == 7} continue
    lappend core_chain_in  [get_ports scan_in\[$chain\]]
    lappend core_chain_out [get_ports scan_out\[$chain\]]
}

set_input_delay  {*}$core_clock -max $scan_outside $core_chain_in
set_input_delay  {*}$core_clock -min 0 $core_chain_in
set_output_delay {*}$core_clock -max $scan_outside $core_chain_out
set_output_delay {*}$core_clock -min 0 $core_chain_out
set_input_delay  {*}$axi_clock  -max $scan_outside $axi_chain_in
set_input_delay  {*}$axi_clock  -min 0 $axi_chain_in
set_output_delay {*}$axi_clock  -max $scan_outside $axi_chain_out
set_output_delay {*}$axi_clock  -min 0 $axi_chain_out
