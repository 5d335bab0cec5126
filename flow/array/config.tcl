# ======================================================================
# config.tcl: layout settings of the filter array top
# ======================================================================

# ----------------------------------------------------------------------
# Kit and libraries
# ----------------------------------------------------------------------

set design_name       bpf_array
set tile_master       bpf_tile
set site_name         asap7sc7p5t
set vt_flavors        {R L SL}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25
set min_signal_layer  M2
set max_signal_layer  M7

# ----------------------------------------------------------------------
# Crosstalk and hold
# ----------------------------------------------------------------------

# No layout step times crosstalk. With it at global route, or at the
# repair on extracted wires, the top closed worse with crosstalk than
# without it (runs xtalk-trial-2 and -3).
set crosstalk_stages  {}

# Clock, reset, scan_en, clock gate enable and configuration strobe nets
# at this many times the layers' own spacing, against glitches
# (specification, section 7.10). Three times took more from the hops'
# crosstalk at the top than it gave the screen (run xtalk-trial-6).
set glitch_spacing    2

# Weakest buffer or inverter that may hold a scan_en or clock gate enable
# net: BUFx3 let two scan_en nets glitch past their receivers' margin held
# high, where x4 and x5 held them inside it (run glitch-judge-1).
set glitch_driver_strength 5
set glitch_driver_classes  {scan_en enable}

# The trunks of the clock and scan_en trees at three times the spacing: a
# clock trunk held by BUFx12f glitched 253.8 mV against 248 mV with its
# largest neighbour beside it and 194.5 mV with that neighbour quiet (run
# glitch-judge-1). A larger driver does little behind a trunk's own
# resistance, and wider spacing does nothing against crossing wires
# (run glitch-trial-1).
set trunk_spacing 3

# Every cfg_wdata driver at x8 at least, and the cfg_wdata nets into
# tiles 3 and 4 at twice the spacing. Their paths missed by 42.0 and 56.5
# ps at the check of record, 130 ps of it in a string of BUFx2 and BUFx3
# repair buffers, and pass by 99.4 and 85.7 ps with both (run
# hop-trial-1). The nets of tiles 3 and 4 cross no track at the spine's
# worst cut, where all 1,207 cfg_wdata nets would add 103.
set wdata_driver_strength 8
set wdata_spacing         2
set wdata_spaced_tiles    {3 4}

# The top spaces these classes alone. Its clock nets keep the tree
# builder's rule above the leaves, and the leaves go unspaced: spaced, they
# cost the top 28 ps on its own registers and 100 ps under the crosstalk
# bound for 13 nets fewer over the glitch threshold (run top-regression-1).
set glitch_spaced_classes {reset scan_en enable strobe}

# The top pads hold with buffers. The RVT delay cells that the tile takes
# put 30 ps on a counter's carry path into its D pin here (run
# top-regression-1).

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The spine's height comes from the worst vertical cut of its own gcells,
# away from the pin strips along the tile edges, measured at global route
# on the release 1.1 top (run spine-cut-1): 2,218 wires on M2, M4 and M6
# together, whose free tracks after rails and via stacks are 25.93, 20.83
# and 15.63 per um of height. The worst cut is held to spine_track_use of
# them, and the strips (the pin bands and spine_strip beside each tile
# edge) come on top. The floorplan then moves the height by pairs of rows
# to the nearest at which the bump mesh lies whole in the core, with the
# worst cut at most spine_track_max of the free tracks: global route took
# 78% without overflow (run spine-trial-2). At 58%, the next height with
# the mesh whole (63.18 um), the hops lost 201 ps to crosstalk against 271
# ps here, but the bump rows moved away from the die's long edges and the
# top's VDD drop rose to 2.80% against its 2.1% share (runs xtalk-trial-5
# and -7), so the cut stays at 70%.
set spine_worst_cut   2218
set spine_free_tracks {25.93 20.83 15.63}
set spine_track_use   0.70
set spine_track_max   0.75
set spine_strip       1.14
# A channel carries no cells, since the tiles' halo cuts its rows, and no
# routes outside the pin strips (run spine-cut-1): it keeps the tiles one
# halo apart. The left end carries the turns of the egress ports' wires
# from the left edge into the spine, 284 above it, on M3 and M5 at 60% of
# their 48.6 tracks per um, and the rows of the port buffers beside the
# tile halo.
set channel_width     2.160
set left_end_width    10.800
set edge_margin       2.160

# Rows between the die's long edges and the tiles hold the buffers of the
# tiles' scan inputs, which otherwise are legalized into the spine and
# cross their tile on M7. Four rows and the tile's halo.
set outer_band        2.160
set tile_halo_x       5.400
set tile_halo_y       1.080

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set left_pin_layers   {M4 M6}
set pin_length        0.288
set tile_pin_depth    0.576

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# The bumps alternate VDD and VSS on a square grid, so each rail has one
# bump per 2 x bump_pitch^2. M8 and M9 carry supply only, at the kit's
# widest strap (2.0 um) and the 1.0 um spacing of long wide edges. A tile
# draws 35.61 mW in the workload (its sign-off, run tile-outline-1).
set bump_pitch        50.0
set bump_size         16.0
set tile_power_mw     35.61
set supply_voltage    0.63
set ir_share_pct      2.1
set rail_width        0.018
set m7_width          0.544
set m7_spacing        4.856
set m7_pitch          10.800
set m7_offset         2.700
set m7_pair_spacing   0.072
set tile_m7_pitch     2.700
set mesh_width        2.000
set mesh_pitch        6.000
set m6_m7_cut_pitch   0.078
set m8_m9_cut_pitch   0.114
set m8_resistance     0.010
set m9_resistance     0.010

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Chains by clock port, each a list of scan port indices. The tiles'
# chains take ports 0 to 191. No chain may end on the first stage of a
# synchronizer, because its output port would then be a second load on
# the stage and fail the crossing check.
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_ports  {clk {192 193 194 195 196 197 198 199} pclk {200}}
set chain_max         400
set sync_first_stage  {*.meta$*}
set scan_out_buffer   BUFx2_ASAP7_75t_R
set scan_port_buffer  BUFx2_ASAP7_75t_R
set scan_port_offset  3.0

# A chain to a far region takes a flop of the nearer ones about every
# scan_stone_step um on its way out and back, and walks its own region in
# strips scan_strip um wide. Bands across the whole spine left links of up
# to 480 um where a band held no flop between the left end and the row
# crossing (release 1.4).
set scan_stone_step   30.0
set scan_strip        3.0

# scan_en buffer and fanout of each tree level, from the flops up
set scan_en_levels    {BUFx4_ASAP7_75t_R 24 BUFx8_ASAP7_75t_R 6}

# ----------------------------------------------------------------------
# Placement and clock tree
# ----------------------------------------------------------------------

# The tile's own tree delay is an assumption until its timing view exists.
set place_density     0.45
set place_seed        1
set hop_repeater      BUFx12f_ASAP7_75t_R
set hop_repeat_depth  10.0
set tile_insertion_ps 200
set port_buffer_cell  BUFx2_ASAP7_75t_R
# Each ingress input gets a strong buffer beside its pin, so that no hold
# cell drives the wire to its register. With BUFx4 there, the wire's
# coupling doubled still left 7 inputs short of setup (runs
# ingress-trial-1 and top-trial-2).
set ingress_buffer_cell BUFx8_ASAP7_75t_R
set cts_root_buffer   BUFx16f_ASAP7_75t_R
set cts_buffers       {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cts_max_skew      60
set setup_margin      10
set hold_margin       20
set eco_hold_margin   10

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

set route_time_limit  1200
set fill_cells        {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                       DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                       DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                       DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                       DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
