.. ======================================================================
.. top_route_3.rst: top routed on the present tile, hop repeaters
.. ======================================================================

=================================================
Run top-route-3: Top Routed on the Present Tile
=================================================

1 Run
=====

The top was built again on the tile of run tile-outline-1 (175.77 x
58.59 um core, a ``BUFx12f`` at every ``out_`` pin) with ``make
final-array gds-array`` and 8 threads, at commit 7f05cdd. The floorplan
gives a die of 779.49 x 198.72 um with a spine of 75.06 x 775.17 um, a
tile pitch of 189.648 um and channels of 10.638 um. The
trials of section 2 were judged at global route on the same floorplan, and
the sign-off groups of section 5 were run apart on the routed database.

2 Hops between tiles
====================

With the tile's strong outputs, the first trial drove each hop straight
from the tile and kept the hop nets from the repairs. Global route read
up to 998 ps of slew at the next tile's input (320 ps limit). The hop is
190 um from pin to pin, but its route zig-zags between layers through the
crowded gcells along the pin edge, and the estimate read 70.6 fF and
333 ps of wire for it, about twice the pin distance. The trials are given
in the table below, each at global route in the flow's mode (worst of SS
and FF).

================================================= ========= ========= =========== ======
Hops                                              WNS ps    Hold ps   Slew ends   Cells
================================================= ========= ========= =========== ======
driven by the tile alone, kept                    -68.9     -23.9     5,447       \-
as above, held to M4 to M7 (analysis only)        \-        \-        5,418       \-
left to repair_design (analysis only)             -886.7    -24.1     38          59,630
                                                                                  buffers
a ``BUFx12f`` at the middle, placed freely        +38.3     -31.0     269         \-
as above, held 10 um into the spine               +22.0     -61.3     0           \-
as above, scan inputs buffered at their ports     +37.4     +10.5     0           \-
================================================= ========= ========= =========== ======

A repeater that was free to move was drawn back to the tile's edge by
``improve_placement``, where the wires crowd onto M2, and 269 pins kept
their slew misses. Held 10 um into the spine, every hop meets its limits.
The held repeaters left the scan inputs that run straight into a tile
missing hold by up to 62 ps, because the repair never buffers a net from
a port to a block pin. A ``BUFx2`` 3 um inside each such port gives it a
cell to work on.

3 Scan ports in the flow
========================

The flow's own SDC mode leaves ``scan_en`` free at the functional clock,
so that shift paths get hold repair. It bounds ``scan_en``'s setup by
the 10 ns shift period, because sign-off holds it at 0 in the functional
mode and times it at 10 ns in shift mode. A first version bounded the
chain ports the same way, but sign-off's functional mode times them
against clk with 30% of the period outside, and a chain end 250 um from
its pin (chain 194, ``u_cfg_distribute.g_rank[1].wdata[52]``) then missed
by 15.1 ps in flat timing at SS. Only ``scan_en`` keeps the bound.

4 Routing
=========

The router ended every run with a few shorts on M4 at a tile's pin edge,
as given in the table below. A run without a time limit held two shorts
for its last 30 minutes, so the limit is now 20 minutes.

=============================================== ============ =========================================
Route                                           Violations   Where
=============================================== ============ =========================================
no time limit, stopped after 28 minutes         2            M4, y = 61.824 to 61.848 (tiles 0, 3)
20 minutes                                      2            the same
20 minutes, M4 keep-out 30 nm above edges       130          obstructions and pins (router gave up)
this run, 20 minutes                            6            4 on M4 at both rows' edges, 2 on M6
M2, M4 and M6 at 0.6 in a 2 um band along the   4            M4, bottom row's edge
edges at global route (trial)
=============================================== ============ =========================================

The top's M4 tracks lie at 0.012 + 0.048 n um. The track at 61.836 um
straddles the bottom row's pin edge at 61.830 um by 6 nm, and the track
at 136.860 um runs 18 nm outside the top row's edge at 136.890 um. The
tile's M4 obstructions stop at 59.592 um (tile coordinates) in the middle
half of its edge, against 59.0 to 59.4 um elsewhere, so there these
tracks are the only M4 over or beside the pins, and every M4 short lay on
one of them, at tile x of 97.7 to 99.9 um. A keep-out on M4 30 nm tall
just outside the edge took away the first whole track as well and left
the pins without access.

5 Sign-off groups
=================

The groups were run apart on the routed database with ``signoff run
signoff/bpf_array.toml --only GROUP``. Peak memory is from ``/usr/bin/time
-v``. The results are given in the table below.

=========== ====== ============== ========= ===================================================
Group       -j     Wall           Peak GB   Result
=========== ====== ============== ========= ===================================================
function    4      11 min 38 s    1.6       bench, coverage, gatesim, mutants pass
logic       2      1 min 18 s     0.9       size, equivalence, rtl, structure, crossings pass
timing      3      18 min 23 s    1.5       setup +70.9 ps, hold +0.6 ps; 12 APB inputs reach
                                            gates without a buffer (``port_buffers``)
layout      4      about 20 min   \-        placement, macros, grid, power, antenna pass;
                                            routing fails (4 M4 and 4 M6 shorts, 12 M5
                                            end-of-line faults at the tiles' south edges);
                                            drop 5.50% VDD, 5.52% VSS against 2.1%
=========== ====== ============== ========= ===================================================

The top times the tiles by their Liberty views, so its timing group
needs far less memory than the projection of run tile-route-2, which
scaled the tile's flat figures by nine. The worst hold, 0.6 ps at FF, is
``in_window[179]`` into ``u_ingress.out_window[179]``, where the flow's
global-route estimate gave 10 ps.

Flat timing across both levels (``make flat-timing-all``) passes in both
modes at SS and FF: setup +28.3 ps at SS (inside tile 3) and hold +1.9 ps
at FF (``in_window[179]``). The hops are given in the table below, at SS
for setup and FF for hold, in ps, with the launching tile's output and the
capturing tile's input arrivals after their mean clock arrivals, against
tile budgets of 241 ps and 500 ps.

======================== ======== ======= ====== ======
Hop                      Setup    Hold    Out    In
======================== ======== ======= ====== ======
tile 0 to tile 1         265.7    138.8   151.8  313.7
tile 1 to tile 2         225.7    139.0   150.4  334.2
tile 2 to tile 3         299.0    127.2   146.4  326.6
tile 3 to row crossing   555.1    35.7    124.6  \-
row crossing to tile 4   416.7    43.3    \-     197.2
tile 4 to tile 5         277.5    142.9   150.6  307.0
tile 5 to tile 6         243.1    140.6   149.0  389.5
tile 6 to tile 7         243.5    136.3   153.4  351.4
tile 7 to egress         265.0    55.7    140.5  \-
======================== ======== ======= ====== ======

6 Figures
=========

The main figures of the routed top are given in the table below.

===================================== ===================
Figure                                Value
===================================== ===================
Top cells (no fill or taps)           21,660
Hop repeaters                         5,526
Setup, flow's final report (SS)       +63.8 ps
Hold, flow's final report (SS)        +20.5 ps
Clock insertion of clk                594.9 ps
Clock skew of clk                     106.9 ps
Wire                                  1,683,479 um
===================================== ===================

The insertion and skew are the latest latency and the skew that
``report_clock_latency -include_internal_latency`` gives for clk over the
top's registers and the tiles' clock pins, from ``reports/clock_figures.txt``.
