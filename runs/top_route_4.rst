.. ======================================================================
.. top_route_4.rst: the top's first full pass through sign-off
.. ======================================================================

=================================================
Run top-route-4: Top's First Full Sign-off Pass
=================================================

1 Run
=====

Run top-route-3 left two faults that the flow could mend: 12 APB inputs
that reach gates with no buffer between, and 0.6 ps of hold at FF on
``in_window[179]`` after extraction, against 10 ps at global route. The
clock tree stage now puts a kept ``BUFx2`` on every input whose loads are
not all flops, buffers or tiles (13 were put in), and hold is repaired to
20 ps. The top was built with ``make final-array gds-array`` and 8
threads at commit 40f696d, and every sign-off group was then run apart on
it. ``make scan-array`` and ``make flat-timing-all`` were run on the same
netlist and SPEF.

2 Layout
========

The figures of the stages are given in the table below, in the flow's
own mode (setup at SS, hold at the worse of SS and FF).

===================================== ============= =============
Figure                                top-route-3   top-route-4
===================================== ============= =============
Setup at global route (ps)            +57.2         +53.9
Hold at global route (ps)             +10.3         +20.0
Slew and capacitance violations       0             0
Setup, flow's final report (SS)       +63.8         +63.2
Hold, flow's final report (SS)        +20.5         +20.4
Hold buffers                          2,575         3,216
Top cells (no fill or taps)           21,660        22,292
Router violations left                6             38
Wire (um)                             1,683,479     1,678,199
Clock insertion of clk (ps)           594.9         592.8
Clock skew of clk (ps)                106.9         105.6
===================================== ============= =============

The router stopped after its first round with 38 violations and the
message that the layout does not close, because they lie against fixed
shapes. They are 16 dead ends on three hop nets, 4 M6 shorts into tiles
0 to 3 beside their pins, 6 end-of-line faults on M2 in the spine, 2 M6
shorts, 5 V6 cut-spacing faults and 3 M7 shorts where two scan inputs
cross tile 2 to their buffers in the spine, and 2 M3 spacing faults at
the top row's edge.
The scan-input buffers stand in the spine or the channels because no
row lies between the die's edge and the tiles, so each of those nets
crosses its tile twice on M7.

A trial wrote the tile's abstract with every layer that it uses covered
in full (``write_abstract_lef -bloat_occupied_layers``), so that the top
could not use the slivers of M4 and M6 over the pin edge. Its first round
left 5,140 violations and its second 6,030 after 15 minutes, against 549
and 130 for the detailed abstract, and it was stopped. The tile keeps its
detailed abstract.

3 Sign-off
==========

The sign-off groups were run apart with ``signoff run
signoff/bpf_array.toml --only GROUP -j N --out build/signoff/bpf_array.GROUP``.
The results are given in the table below. Wall time and the largest
process's memory are from ``/usr/bin/time -v``. The decks ran beside the
timing and layout groups. Every group was run with ``--record``, which
wrote the top's figures to ``runs/signoff.csv``.

=========== ====== ============== =========== ===================================================
Group       -j     Wall           Largest GB  Result
=========== ====== ============== =========== ===================================================
function    3      14 min 2 s     1.6         design, bench, coverage, gate simulation and
                                              mutants pass
logic       1      1 min 30 s     \-          size, structure, equivalence, crossings, rtl pass
timing      3      17 min 33 s    1.5         setup +70.6 ps; hold -3.0 ps at FF on
                                              ``in_length[10]`` into ``u_ingress.length[10]``
                                              in both modes; parasitics, corners, clocks, sdc,
                                              constrained, exceptions and electrical pass
layout      3      21 min 46 s    7.1         placement, grid, macros and power pass; drop
                                              5.50% VDD and 5.52% VSS against 2.1%; routing
                                              fails
decks       8      44 min 37 s    11.0        LVS (traced to the cells' pins, as the kit has no
                                              LVS deck) finds 6 shorts from the routing faults;
                                              DRC on 312 of 1,560 windows finds 16 markers in
                                              M6.AUX.3, M6.S.1 and V6.S.1-2-3, at the same places
project     2      2 min          \-          lock, levels and goals pass, run with design and
                                              bench for the goals' figures
=========== ====== ============== =========== ===================================================

Sign-off's routing check read the faults of the table below, all where
the top's wires meet the tiles' pin edges or where three scan inputs
(``scan_in[10]``, ``scan_in[65]`` and ``scan_in[67]``) cross their tiles on
M7 to buffers in the spine.

======================================= ========
Item                                    Count
======================================= ========
shorts (traced)                         3
Short markers on M6                     10
Short markers on M7                     9
Cut spacing on V6                       5
End-of-line keep-out on M2              9
End-of-line keep-out on M5              10
======================================= ========

The worst hold path reads as follows in sign-off's FF report (ns). The
flow repaired hold to 20 ps on global-route estimates, where this path
had no hold buffer, and extraction took 23 ps off it.

.. code-block:: text

                              0.0000    0.2969 v input external delay
     1    3.8535    0.0111    0.0042    0.3012 v in_length[10] (in)
     1    8.1517    0.0195    0.0171    0.3183 v max_length29312/Y (BUFx3_ASAP7_75t_R)
     1    9.1243    0.0215    0.0274    0.3456 v load_slew33956/Y (BUFx3_ASAP7_75t_R)
                    0.0256    0.0046    0.3502 v u_ingress.length[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

4 Drop
======

Sign-off's drop analysis takes each tile's power (35.6 mW, from the
tile's own run) and draws it through one node on each of the tile's 11
M6 supply straps, all on the tile's center line. For tile 0 those 11 nodes
at x = 118.881 um carry 50.9 mA, so single M6 to M7 stitches there carry up
to 7 mA, and the worst drop lies at the tiles' centers (38.5 mV at tile 3).
The top's own cells, away from those lines, read 13.5 mV (1.93%).

To set the grid's own share apart, ``make ir-estimate-array`` solves the
top's M7 to M9 grid from the routed DEF with sign-off's sheet and cut
resistances, each tile's current spread evenly over its 178 or 179 M6 to M7
stitches, the top's own 9.2 mW over its stitches between the tiles, and
the bumps' source points held at the supply. It is an estimate, not a
check. It reads 3.03% VDD at (766.26, 187.54) um and 4.03% VSS at
(771.66, 5.40) um: the worst drop is at the die's right edge, where the
bump array leaves 54.5 um without a bump, because the first bump column
stands 25 um from the left edge and a column at 775 um would not fit. A
trial grid with the array centered on the die (origin 14.745, 24.36 um,
16 columns) read 2.02% VDD and 2.37% VSS in the same estimate, at the
floorplan. The grid is therefore the next work, with the bump array
centered and the corners fed from both rails.

5 Own checks
============

The project's own scripts were run on the same database, as given in the
table below.

======================================= ==============================================
Check                                   Result
======================================= ==============================================
``make scan-array``                     all 201 chains shift, 441 clk and 289 pclk
                                        cycles at 10 ns
``make flat-timing-all``                pass: setup +28.3 ps at SS (inside tile 3),
                                        hold 0.0 ps at FF (``in_length[10]``)
``make targets``                        fails on the combined drop: 1.25 x (0.271 +
                                        5.516) = 7.23% against 3%
======================================= ==============================================

The hops in flat timing are given in the table below, setup at SS and hold
at FF in ps, with the launching tile's output and the capturing tile's
input arrivals after their mean clock arrivals (budgets 241 ps and
500 ps).

======================== ======== ======= ====== ======
Hop                      Setup    Hold    Out    In
======================== ======== ======= ====== ======
tile 0 to tile 1         273.7    137.4   151.3  309.3
tile 1 to tile 2         244.2    137.1   150.6  323.6
tile 2 to tile 3         294.7    124.6   153.1  310.8
tile 3 to row crossing   563.9    35.6    124.8  \-
row crossing to tile 4   412.4    41.4    \-     203.4
tile 4 to tile 5         282.3    141.1   150.8  302.7
tile 5 to tile 6         249.5    144.9   144.6  320.8
tile 6 to tile 7         237.5    135.1   145.1  341.3
tile 7 to egress         273.7    70.8    140.4  \-
======================== ======== ======= ====== ======

6 Open
======

The next work, in order: the bump array centered on the die, and the grid
judged again; hold repair on extracted wires at the top, as the tile's
``5_2_eco`` stage does; the pin-edge faults, where the top's wires reach
the tiles' M3 and M5 pins through the last M4 and M6 tracks over the
edge; and rows for the scan-input buffers beside the tiles' outer edges,
so that those nets no longer cross the tiles. The tile's scan shift bench
fails chain 0 when built with Verilator (47 of 102 bits) while the event simulator and
Icarus pass all 24 chains on the same netlist; the cause was not found,
and the project's scan checks run in the event simulator.
