.. ======================================================================
.. top_route_2.rst: top layout on the tile's hand-off views
.. ======================================================================

============================================
Run top-route-2: Top on the Tile's Views
============================================

1 Run
=====

Once the routed tile had written its hand-off views (LEF and SS Liberty in
``build/bpf_tile/views``), the flow took them in place of the stand-ins,
with the floorplan and grid of run top-route-1 unchanged, and ran
``make route-array`` on the work tree over commit 521c46b with 4 threads.
The tile's views were written again during the work, and the figures of
the last row below are on the last of them.
The tile's ports are now timed, and its ``clk`` pin carries its own clock
insertion (171 to 201 ps late, 144 to 189 ps early).

2 Hops between tiles
====================

A tile output drives its hop with a 566 ps slew into 42.5 fF and allows
46 fF, while a tile input loads it with 9.6 to 17.9 fF and allows 206 to
286 ps. Unbuffered, the 180.6 um hops met setup by 73 ps at placement, but
read up to 1,007 ps of slew at the tile inputs, so every hop needs a
repeater. The repairs cut each hop into about four pieces of BUFx2,
whatever wire values or buffer sizes were given, and the top grew far past
its own logic. The flow therefore puts one BUFx12f on each of the 6,792
nets from a tile output longer than 60 um, 30% of the way along, and keeps
both pieces from the repairs. The three ways are given in the table below,
each at global route.

======================================= ========= ========== ======== ============ ==========
Hops buffered by                        Cells     WNS ps     Hold ps  Spine M4     Slew ends
======================================= ========= ========== ======== ============ ==========
the placer's timing passes and repair   57,479    -187.3     +16.5    52.9%        0
repair alone                            54,312    -392.2     +17.2    53.2%        0
one repeater a hop                      19,177    -171.5     +12.6    42.8%        4,250
======================================= ========= ========== ======== ============ ==========

One repeater a hop keeps the top under its limit of 24,000 cells and the
spine near the use of run top-route-1. It leaves 4,250 tile inputs and
1,547 repeater inputs over their slew limits at global route, the worst
at 783.6 ps against 234.3 ps (``g_tile[6].u_tile/in_regs[586]``). The
repair and the legalizer keep a buffer that a block output drives next to
that output, so many repeaters end up beside the driving tile and the far
piece carries nearly the whole hop. In a run with the same settings one
repeater stood 2 um from the driving pin and 178 um from the 17.9 fF input
that it drives.

3 Clock tree
============

With the tile's view the tree builder took the tiles' insertion into
account: the tile pins arrive at 496 to 510 ps and the top's registers at
702 to 715 ps, about 200 ps later, as the tiles' own registers are. The
builder reports a latency of 473 to 681 ps over tile pins and registers
together. Setup and hold repair after the tree left -307.2 ps (``scan_en``)
and +11.0 ps.

4 Global route
==============

The share of the spine's tracks that the routes take is given in the table
below, beside run top-route-1.

====== ============ ============== ==============
Layer  Direction    top-route-1    top-route-2
====== ============ ============== ==============
M2     horizontal   34.7%          32.5%
M3     vertical     26.4%          26.5%
M4     horizontal   47.3%          42.8%
M5     vertical     24.1%          22.4%
M6     horizontal   43.2%          39.0%
M7     vertical     14.6%          14.8%
====== ============ ============== ==============

The route ended without overflow, with 9.2% of the die above what detailed
routing can fill, up to 117% along the top row's pin edge. Setup missed by
171.5 ps (TNS -517 ps) and hold met by 12.6 ps. With repair
alone it had been 13% and up to 158%, and the router then judged the route
unlikely to close. A detailed route of that placement was stopped after
11 minutes at 83,299 violations. The worst paths at global route are
given below (SS, global-route estimate).

.. code-block:: text

    slack_ps levels cell_ps wire_ps dist_um  from            to
      -392.2     17   506.5   171.8   757.6  scan_en         g_tile[4].u_tile
      -111.8      8   533.7   114.0   180.6  g_tile[5].u_tile g_tile[6].u_tile

These lines are from repair alone. ``scan_en`` misses at every setting,
because the flow times it at the functional clock and its 10% input budget
plus the tile's 40% leave no time to reach a tile 750 um from its pin.

5 Detailed route
================

The placement with one repeater a hop was routed in detail on a copy of
its database, outside the stage files, with a time limit of 35 minutes.
The router ended after 7.4 minutes with 1,661,450 um of wire and 287
violations that it could not move, at obstructions, pins or supply wires.
Their places are given in the table below.

============================== ==========
Place                          Violations
============================== ==========
bottom row's pin edge          119
over the bottom tiles          95
top row's pin edge             33
spine                          18
over the top tiles             6
============================== ==========

The kinds are mostly M6 spacing (102), end-of-line keep-out on M4 to M6
(109), shorts on M2, M6 and M7 (37) and dead ends (16). The routes over the
tiles use the gaps that the tile's LEF leaves in its obstructions. No fill,
final views or GDS were made from this route. The table of runs gives the
global route's slack beside this route's violations.

6 Open
======

The hops need their repeater where it is placed, or a tile port that can
drive them: stronger output drivers and lighter inputs at the tile's
ports would remove most of the top's buffers. The pin strips along the
tiles' long edges must be cleared before the detailed route closes, and
extracted timing and the GDS were not made on these views. The top's own
registers are not yet scan flops.
