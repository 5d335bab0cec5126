.. ======================================================================
.. top_route_1.rst: first top layout on stand-in tile views
.. ======================================================================

==========================================
Run top-route-1: Top on Stand-in Views
==========================================

1 Run
=====

The top netlist of ``make synth-array`` (5,989 cells, the tiles as black
boxes) was taken through ``make gds-array`` on the work tree over commit
521c46b, with 4 threads: floorplan, power grid, placement, clock tree,
global route, detailed route, fill and the GDS merge. The tile's routed
views did not exist yet, so the tile stood in as an abstract of its placed
database (same outline, pins and M6 straps) and a Liberty view that holds
only a clock insertion delay of 200 ps. The tile's ports were therefore
untimed, and every figure below leaves out the paths into and out of the
tiles.

2 Floorplan
===========

The spine must carry one horizontal track a bit on M4 and M6 for each of
the 1,911 pins on the tile's long edge. These layers give 1 / 0.048 +
1 / 0.064 = 36.46 tracks a um, so at 70% use the spine needs 74.88 um,
which is 75.06 um as a whole number of row pairs. A tile moves on a step of
0.432 um, the least common multiple of the site (0.054 um) and the M3 and
M5 pitches, so that its pins stay on the top's tracks. The floorplan
report's lines are given below.

.. code-block:: text

   tile_spine_pins            1911
   spine_tracks_per_um        36.46
   spine_height_um            75.060
   tile_pitch_um              180.576
   channel_um                 10.476
   left_end_um                27.216
   die_um                     743.364 x 192.780
   tile_chains_joined         192
   edge_scan_pins             384
   left_pins_in_mid_out       289 104 284

Tiles 0 to 3 stand at y = 2.16 um (R0) and tiles 4 to 7 at y = 133.92 um
(MX), at x = 29.376 + 180.576 k um, tile 7 above tile 0. The rows are cut
5.4 um beside and 1.08 um above and below each tile, so that the top's
cells stand only in the spine and the left end. Each tile's 24 chains run
to die pins straight across from its own scan pins, on M5 at the die's
outer edge, and each chain's output port is driven by the tile in place of
the netlist's tie.

3 Placement
===========

The first placement buffered every net from a tile output: with no driver
in the stand-in view, the repairs took each hop between tiles for an
undriven long wire. Those nets were then kept from the repairs. The two
placements are given in the table below.

=========================== ============= ================ ==============
Placement                   Cells         Added to 5,989   WNS ps
=========================== ============= ================ ==============
tile output nets repaired   41,016        35,027           +90.6
tile output nets kept       10,431        4,442            +79.9
=========================== ============= ================ ==============

4 Clock tree
============

The tree was built from the left-edge ``clk`` pin with BUFx16f at the root
and BUFx8 to BUFx16f below it. Its latency is 557 to 569 ps over 11 levels,
with 11.4 ps of skew by the builder's count. The builder ignored the
insertion delay of the stand-in view (tried at 200 and 500 ps): the tile
pins arrive at 544 to 601 ps, beside the top's registers at 585 to 597 ps,
so the tiles' own registers stand about 200 ps behind the top's. Setup
repair, then hold repair at SS with 1,323 buffers, left +36.2 ps and
+8.3 ps.

5 Routing
=========

The global route ended without overflow after 7 rounds, from 1.7 million
tracks of overflow in its first routes. The share of the spine's tracks
that its routes take is given in the table below.

====== ============ ============ ============ =========
Layer  Direction    Wire um      Tracks um    Use
====== ============ ============ ============ =========
M2     horizontal   534,914      1,540,907    34.7%
M3     vertical     406,815      1,540,907    26.4%
M4     horizontal   546,229      1,155,680    47.3%
M5     vertical     278,366      1,155,680    24.1%
M6     horizontal   374,210      866,760      43.2%
M7     vertical     126,635      866,760      14.6%
====== ============ ============ ============ =========

The horizontal wires add up to 1,969 tracks across the spine, the
planned 1,900. The router spread them over M2 as well, so M4 and M6 are at
about 45%, below the 70% that sized the spine. The crowded places are
the pin strips along the top row's edge, up to 130% of what detailed
routing can fill near (376, 131) um, on 9% of the die. Detailed routing
closed with no violation in 4.8 minutes and 1,561,492 um of wire, and the
GDS was merged with the routed tile's GDS by KLayout. The figures after
each stage are given in the table below (SS, 30 ps setup uncertainty, 5%
derates, tile ports untimed).

=================== ========= ======== ========= ======== =====================
Stage               WNS ps    TNS ps   Hold ps   Cells    Parasitics
=================== ========= ======== ========= ======== =====================
placement           +79.9     0        \-        10,431   placement estimate
clock tree          +36.2     0        +8.3      11,925   placement estimate
global route        +63.2     0        +19.5     13,941   global-route estimate
detailed route      +113.2    0        +18.8     13,941   extracted
=================== ========= ======== ========= ======== =====================

6 Open
======

Hops between tiles, the paths into the tiles and the tiles' own tree were
not timed, so this run confirms the spine's height and the grid, not the
top's timing. The top's own registers are not yet scan flops, and their
nine chains stay tied low.
