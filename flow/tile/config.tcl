# ======================================================================
# config.tcl: layout settings of the filter tile
# ======================================================================

# ----------------------------------------------------------------------
# Kit and libraries
# ----------------------------------------------------------------------

set design_name       bpf_tile
set site_name         asap7sc7p5t
set vt_flavors        {R L SL}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25
set min_signal_layer  M2
set max_signal_layer  M6

# ----------------------------------------------------------------------
# Crosstalk and hold
# ----------------------------------------------------------------------

# Every layout step times crosstalk from the neighbours' windows, so that
# repair closes the tile with it
set crosstalk_stages  {2_1_floorplan 2_2_scan_swap 2_floorplan 3_1_global_place 3_2_scan_stitch 3_place
                       4_cts 5_1_global_route 5_route 5_2_eco 6_final}

# Clock, reset, scan_en, clock gate enable and configuration strobe nets
# at this many times the layers' own spacing, against glitches
# (specification, section 7.10). Three times took more from the hops'
# crosstalk at the top than it gave the screen (run xtalk-trial-6).
set glitch_spacing    2

# The RVT delay cells pad hold at about half the area of buffers. They
# are weak, so they stay out of synthesis and setup repair takes none.
set hold_delay_cells  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Utilization counts every placed cell but fill and decap. The netlist is
# sized with its flops as scan flops, and the allowance covers the port and
# hold buffers, the taps and the clock tree that come later. It is the
# growth measured on the first full pass (runs/tile_ports_1.rst): 5,329 um2
# of cells and taps in the signed-off layout against 4,396 um2 of netlist,
# so the finished tile lands at 52%.
set utilization       0.52
set aspect_ratio      3.0
set area_allowance    933.0
set margin_rows       2

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Pins are placed at pins_per_um between the M5 strap pairs, which take
# a quarter of the edge, so the edge carries about 13 pins a um.
set pin_order_file    flow/tile/bpf_tile.pins
set pins_per_um       17.5
set pin_length        0.576
set pin_clearance     0.050

# The tile reaches its pins from M4 and M6 over their inner 0.192 um, and
# the top over the outer 0.384 um, eight M4 and six M6 tracks.
set pin_band          0.384
set pin_band_layers   {M4 M6}

# Buffers of the hop ports, packed into the rows under the north edge.
# The output buffers start 10 rows down, over the last M6 strap pair,
# because in the top rows their current dropped the supply by 0.41%.
set hop_input_buffer     BUFx2_ASAP7_75t_R
set hop_output_buffer    BUFx12f_ASAP7_75t_R
set hop_buffer_rows      16
set hop_output_first_row 10

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Sized for 0.3% of the supply at 2.5 W/mm2. The drop is set by the rail
# span and the M2 to M5 via stacks under cells that draw much current,
# such as clock buffers, so the M5 pairs are close and wide. Each pair
# blocks one stretch of the pin edges, and no pin is placed over a pair.
set rail_width        0.018
set m5_width          0.216
set m5_spacing        0.072
set m5_pitch          2.700
set m5_offset         1.350
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.400
set m6_offset         2.700
set power_density     2.5
set supply_voltage    0.63

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set chain_target      350
set chain_max         400
set chain_min_count   24
set scan_out_buffer   BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density     0.62
set place_seed        1
