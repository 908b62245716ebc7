# ============================================================================
# shift.sdc : a2a_slice scan shift mode, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 19 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode holds the scan enable high. Every scan flop then takes its scan
# input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ============================================================================
# Port budgets
# ============================================================================

# A quarter of the shift period outside the slice, for the scan ports and the
# functional ports alike
set outside_shift 2500

set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $outside_shift [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

set_output_delay {*}$outside -max $outside_shift [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
