# ============================================================================
# config.tcl : a2a_slice layout settings
# ============================================================================

set top_module      a2a_slice

# ============================================================================
# Floorplan
# ============================================================================

set start_utilization 0.62
set aspect_ratio      1.5
set width_step        1.728
set height_step       8.64
# The outline stays at the one that the frozen RTL gave (floorplan note,
# section 11), which the top's floorplan assumes. The shared result store
# of run 34 raised the synthesized cell area from 10,697 to 11,232 um2,
# which at the starting utilization would ask for one width step more.
set outline_width     141.696
set outline_height    216.000

set bank_master     fakeram_256x128
set slot_master     fakeregfile_128x64
set bank_channel    10.0
set slot_channel    10.0
set macro_gap_least 10.0
set core_inset_y    0.27
set logic_band_least 40.0
set macro_halo      {1.08 0.54}
set macro_x_grid    0.432
set macro_y_grid    2.16

# ============================================================================
# Pins
# ============================================================================

# South to north along the east edge
set pin_groups      {cfg wr0 wr1 clk rst_n rd sts scan}
set pin_pair_pitch  0.192
set pin_group_gap   1.92
set pin_length      0.192

# ============================================================================
# Power grid
# ============================================================================

set rail_width      0.018
set m5_width        0.312
set m5_pitch        1.728
set m6_width        0.288
set m6_pitch        5.4
set macro_m5_width  0.216
set macro_m5_pitch  1.35
set m5_m6_cut_pitch 0.058

# ============================================================================
# Placement, scan and routing
# ============================================================================

set signal_layers   M2-M6
set clock_layers    M4-M6
set place_density   0.60
set scan_enable     scan_en
set scan_chains     {clk 8}
# Chains visit their leaves by branch of the tree once it is built (see
# restitch.tcl).
set restitch_leaf_walk 2
# Registers of these inputs are kept in a band along the east edge,
# beside their pins (depth in um).
set port_register_inputs {wr0_* wr1_*}
set port_register_depth  10.0
set grt_adjustment  {M2 0.50 M3 0.30 M4 0.30 M5 0.25 M6 0.25}

# ============================================================================
# Clock tree
# ============================================================================

# The tree's buffers are SLVT. Paths that count from the mean arrival
# carry 5% OCV on the whole clock latency, and the top's latency is the
# slice's plus its own, so a faster tree gives those paths back time.
set cts_buffers             {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer         BUFx12f_ASAP7_75t_SL
set cts_cluster_size        20
set cts_cluster_diameter    40
set cts_delay_buffer        BUFx2_ASAP7_75t_R
# A macro clock pin takes 25 fF, the load of some fifty register pins.
set cts_macro_buffer        BUFx12f_ASAP7_75t_SL
# Each SRAM's clock buffer stands at the mean. Balanced 30 ps ahead of it,
# the SRAMs' inputs took 224 hold buffers in place of 1,050, but three of
# the lifted SRAM clock buffers hung on one leaf buffer, whose drop broke
# the slice's 0.3% share (0.3346% VDD at clkbuf_leaf_13_clk, run 30).
set macro_clock_offset      0
set clock_balance_tolerance 10
set clock_balance_buffers   60
set port_leaf_tolerance     15
set port_leaf_passes        3
# Port leaves are held to their targets at FF as at SS, where their hold
# is timed.
set port_leaf_corners       {ss ff}
# Placement estimates read long wires faster than the extracted wires of
# the ECO, which lost up to 90 ps on them (run 16), so the tree stage
# repairs to a wider margin and the ECO takes up to four rounds.
set setup_margin            15
# On one layout the flow's hold slack at FF equalled sign-off's within
# 0.18 ps at internal endpoints and read 3.3 ps worse at input ports
# (run 28, section 3). 10 ps covers what the last ECO round's routing took
# (4.1 ps in run 27) and flat timing's 3.9 ps below the slice alone.
set hold_margin             10
set eco_rounds              4

# ============================================================================
# Route
# ============================================================================

set route_layers            {M2 M6}
set route_iterations        64

# ============================================================================
# Final
# ============================================================================

# Each threshold has its own implant, so each gets its own fill.
set fill_cells              {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tap_reach               30.0

# The ir stage feeds the slice's supplies at its pin shapes on this layer,
# as sign-off does.
set ir_source_layer         M6

# The power grid stage draws each macro-grid V4 array's M4 enclosure this much
# longer on either side of its 0.216 um strap (0.504 um in all), inside
# the SRAM's supply bar, so that it is legal without the SRAM's pin shapes
# (flow/common/macro_vias.tcl).
set macro_via_m4_extension  0.144
