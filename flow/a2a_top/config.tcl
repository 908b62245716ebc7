# ============================================================================
# config.tcl : a2a_top layout settings
# ============================================================================

set top_module              a2a_top

# ============================================================================
# Floorplan
# ============================================================================

set slice_master            a2a_slice
set slice_names             {u_slice0 u_slice1 u_slice2 u_slice3}

# x on the site and every vertical pitch, y on the M4 and M6 pitches, so
# that the slices' pins land on the top's tracks in R0 and MY.
set grid_x                  1.728
set grid_y                  0.192

set margin_west             6.912
set margin_south            13.440
set channel_height          14.976
set spine_least             60.480
set spine_start_utilization 0.40
set core_inset              {1.728 1.08}
set slice_halo              {0.864 0.54}

set station_west            u_passthrough_west
set station_east            u_passthrough_east
# Boxes 1.6 times as tall (25%) spread the station cells' current over
# more of the margins, but the top's tree then clocked the slices 14 to
# 23 ps and the ingress registers up to 50 ps after the mean (run 29).
set station_density         0.40
set station_bit_cells       {SDFHx1_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R}
set station_registers       {pt_in_data data_out pt_in_ctrl control_out}
set passthrough_repeater    BUFx12f_ASAP7_75t_R
set kept_cells              {*_launch_west* *_repeater_west* *_repeater_east*}
set release_fences          1

# ============================================================================
# Pins
# ============================================================================

# West to east along the south edge; lanes 0 and 1 feed the west slices.
set south_groups            {ig0 ig1 control ig2 ig3}
set north_groups            {eg0 eg1 eg2 eg3}
set control_ports           {clk axi_clk rst_n axi_rst_n scan_en scan_in scan_out s_axi_*}
set edge_pin_layers         {M5 M7}
set edge_pin_spread         24.0

# Pass-through bits by corridor, south to north
set passthrough_south       {pt_in_data 0 127}
set passthrough_channel     {pt_in_data 128 383 pt_in_ctrl 0 15}
set passthrough_north       {pt_in_data 384 511}
set passthrough_pitch       0.096
set passthrough_length      0.192

# ============================================================================
# Power grid
# ============================================================================

set rail_width              0.018
set m5_width                0.12
set m5_pitch                5.4
set m5_edge_inset           1.08
# The station rows in the margins feed their rails to M5 through one stack
# of cuts per rail crossing, so the margin pair takes the third width of
# M5's width table, 1.8 times the spine's: run 23 read 18.6 mV VSS at the
# west margin's rows, much of it in the stacks, cuts and strap of that
# pair. Of the layouts of run 24 with the fourth width (0.312 um), the
# spine's width (0.12 um) and this one, this one alone met setup, hold,
# routing and the port registers' 32 ps together.
set margin_m5_width         0.216
set m6_width                0.288
set m6_pitch                5.4
set m7_width                0.544
set m7_pitch                10.368
# M8 and M9 carry only power, so the M9 straps under the bumps take the
# largest width that the technology allows (2.0 um). M8 runs at a quarter
# of the bump lattice, where the 1.0 um spacing of wide straps leaves each
# 1.6 um, and M9 has one more pair of 1.2 um straps between the pads of
# each two lattice columns. Run 23, the first that counted the slices'
# power on this mesh, read 11.4 mV VSS at the slices' own supply pins.
set mesh_width              2.0
set m8_width                1.6
set m9_between_width        1.2

# ============================================================================
# Placement, scan and routing
# ============================================================================

set signal_layers           M2-M7
set clock_layers            M4-M7
set place_density           0.55
set scan_enable             scan_en
set scan_chains             {clk 7 axi_clk 1}
# Chains visit their leaves by branch of the tree once it is built (see
# restitch.tcl).
set restitch_leaf_walk      2
set grt_adjustment          {M2 0.30 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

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
# A buffer reached over more than this detour is driven from a nearer
# ancestor (cts.tcl). The tree builder placed some branch points up to
# 300 um off the way to their leaves (run 34), once that of the south
# ingress registers at the east edge, whose leaves then came 35 to 43 ps
# after the mean.
set cts_detour_limit        250
set clock_balance_tolerance 10
set clock_balance_buffers   60
set block_balance_tolerance 8
set block_balance_buffers   6
set block_delay_cells       {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set block_tune_cells        {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set port_leaf_tolerance     15
# The leaves of station 1's registers, which only capture from the
# pass-through inputs, are balanced 15 ps ahead of the mean (see
# port_leaves.tcl). Run 23 clocked them 23 ps after it at SS and 33 ps at
# FF, their input hops took six hold buffers each, 1,602 in the channel's
# station box alone, and those buffers and their wires are where the ECO's
# routing did not finish and the margin's drop peaked. With the hold
# repair's delay cells, whose delay at SS is up to 2.9 times their delay
# at FF on these hops, that window closed: 15 ps ahead of the mean, flat
# timing missed setup at SS by 2 to 5 ps on the pass-through inputs and
# put station 1 up to 33.7 ps from the mean (run 29). The leaves now stand
# at the mean.
set port_capture_offset     0
set port_capture_cells      {u_passthrough_west.*}
# Moves of late leaves are timed and taken back where they do not help. In
# run 24, leaves behind clock gates were lifted onto the gate's output and
# ended 74 ps late at the ECO.
set port_leaf_checked_moves 1
set port_leaf_passes        3
# Port leaves are held to their targets at FF as at SS. Balanced at SS
# alone, port registers were up to 33.9 ps from the mean at FF, where
# sign-off allows 30 ps and where their hold is timed.
set port_leaf_corners       {ss ff}
# Flat timing counts the input budgets from the mean over both levels,
# which stood a few ps after the top's own, and read the pass-through
# inputs' setup 6 ps below the top alone; 10 ps here covers it (run 29).
set setup_margin            10
# The pass-through inputs take hold buffers on the station side of their
# long unbuffered hop, and every ps of margin there costs setup. Flat
# timing left 14.6 ps of hold at FF with 15 ps here, so 10 ps keeps the
# margin that flat timing needs over each level alone.
set hold_margin             10
# Flat timing read a station input's hold at FF 1.2 ps below the top's own
# extracted figure (run 33: -0.7 ps flat, +0.5 ps here, where the rounds
# had stopped at any hold above 0), so the ECO rounds go on until hold
# holds 5 ps.
set eco_hold_target         5
# Each ECO round steps hold cells on paths short of the setup margin down
# this ladder while their endpoints keep the hold margin (west station
# inputs: 40 ps of hold at FF beside -38.8 ps of setup at SS).
set hold_trim_ladder        {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                             HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
# Each ECO round buffers the long scan links out of the margins for slew
# again and routes them anew. Four rounds strung 14 buffers on one link
# and lost 32 ps there (run 22). With two, the last round's routing left
# one pass-through input 98 ps short with no round after it (run 29).
set eco_rounds              3
# The last round's routing left one input hop 2.5 ps short (run 22). A
# margin of 8 ps swapped 32 registers and left flat setup at SS 0.4 ps
# worse.
set eco_swap_margin         0

# ============================================================================
# Route
# ============================================================================

set route_layers            {M2 M7}
set route_iterations        64

# ============================================================================
# Final
# ============================================================================

# Each threshold has its own implant, so each gets its own fill.
set fill_cells              {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tap_reach               30.0

# M8 and M9 carry only the power mesh. The platform gives them no
# resistance, which stops the power analysis, so the extraction rules'
# values are set.
set power_layer_rc          {M8 8.4e-3 M9 8.9e-3}
