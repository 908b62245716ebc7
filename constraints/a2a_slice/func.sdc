# ============================================================================
# func.sdc : a2a_slice functional mode, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 640 [get_ports clk]
set_clock_uncertainty -setup 19 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds the scan enable low, which also leaves every clock
# gate under its functional enable.
set_case_analysis 0 [get_ports scan_en]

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

# Time outside the slice, from the spine's registers at the spine centre
set outside_registered 384
set outside_static     320

set outside [at_mean_arrival clk]

# Write ports
set write_inputs [get_ports {wr0_valid wr0_data[*] wr0_tag[*] wr1_valid wr1_data[*] wr1_tag[*]}]
set_input_delay {*}$outside -max $outside_registered $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs

set write_credits [get_ports {wr0_credit wr1_credit}]
set_output_delay {*}$outside -max $outside_registered $write_credits
set_output_delay {*}$outside -min 0 $write_credits

# Read port
set read_grant [get_ports {rd_grant_valid rd_grant_lane[*]}]
set_input_delay {*}$outside -max $outside_registered $read_grant
set_input_delay {*}$outside -min 0 $read_grant

set read_outputs [get_ports {rd_offer_valid[*] rd_offer_tag[*] rd_offer_len[*] rd_valid rd_sop rd_eop \
                             rd_kind rd_dest[*] rd_slot[*] rd_data[*]}]
set_output_delay {*}$outside -max $outside_registered $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# Configuration and reset
set static_inputs [get_ports {cfg_threshold[*] cfg_flush_timer[*] cfg_expected[*] cfg_dest_map[*] \
                              cfg_combine_enable rst_n}]
set_input_delay {*}$outside -max $outside_static $static_inputs
set_input_delay {*}$outside -min 0 $static_inputs

# Status
set status_outputs [get_ports {sts_idle sts_drop sts_result}]
set_output_delay {*}$outside -max $outside_registered $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Scan
set_input_delay {*}$outside -max $outside_static [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_static [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
