.. ======================================================================
.. xtalk_terms_1.rst: the crosstalk terms against what coupling can cause
.. ======================================================================

======================================================================
Run xtalk-terms-1: The Crosstalk Terms Against What Coupling Can Cause
======================================================================

1 Run
=====

``make xtalk-terms`` read release 1.4's routed layouts (the build of
abc7a9d, ``g1200``, functional mode, setup at SS) with 4 threads, one
layout-tool run at a time, in 3 min 46 s. Each level went through five
runs:

- an extraction that keeps every coupling, with a coupling threshold of
  0 fF, a neighbour search of 1000 tracks and a context of 100 layers
  (from 10 tracks up, the tile's extraction kept the same number of
  couplings to within 0.01%);
- both readings of the layout tool, without and with its crosstalk terms,
  on the routed database and the extraction with pairs, with the wires
  selected as ``make xtalk-uncoupled`` selects them;
- a copy of the database in which every net except the victims (the
  uncoupled wires' nets) and the supplies lost its routed wires, clock
  nets included and with no limit of distance, read in the same way;
- a second copy in which the same nets also lost their global-route
  guides, read in the same way.

Both copies are read with the layout's own extraction with pairs, so the
readings differ in the neighbours alone. The delays without the terms and
the clock arrivals came out equal on the layout and on both copies, at
every wire of both levels. A second run of the target gave the same
figures.

The limit of what coupling can push a wire is 3 x (R_driver + R_wire) x
Cc. Cc is the net's whole coupling in the extraction with every coupling,
R_wire the resistance from the driver to the pin in that extraction, and
R_driver the slope of the driver's SS delay table over load, at its input
slew and its load, the larger of rise and fall, on the arc from the input
that arrives last. The limit of each wire is in
``xtalk_terms/{tile,array}_wires.tsv``.

The extraction with every coupling is given in the table below beside the
one with pairs that the readings use.

============ =========================== ========= ==================
Level        Extraction                  Couplings Coupled (pairs)
============ =========================== ========= ==================
tile         with pairs (0.1 fF)         75,631    7.9 pF
tile         every coupling              1,826,536 18.8 pF
top          with pairs (0.1 fF)         826,867   89.4 pF
top          every coupling              3,369,264 121.7 pF
============ =========================== ========= ==================

The tile's total capacitance is 47.3 pF in both. The lower threshold turns
ground capacitance into coupling and adds none.

2 Terms against the limit
=========================

The wires and their selection equal run xtalk-bound-2's: the top has 12,168
wires timed in both readings, of which 3,402 are uncoupled, and the tile
16,360 and 10,140. The uncoupled wires are summarized in the table below,
in fF, kohm and ps (mean, median, most).

================================== ====================== ======================
Uncoupled wires                    Tile (10,140)          Top (3,402)
================================== ====================== ======================
Cc, every coupling kept            0.16 / 0.09 / 2.69     0.20 / 0.09 / 2.57
Wire capacitance                   0.25 / 0.15 / 4.03     0.32 / 0.15 / 5.28
R_driver                           9.87 / 9.65 / 22.45    9.48 / 10.12 / 17.02
R_wire                             0.08 / 0.07 / 0.58     0.11 / 0.08 / 1.63
Limit                              4.44 / 2.84 / 49.62    4.90 / 2.66 / 41.59
Term                               5.36 / 4.72 / 10.37    51.22 / 48.58 / 72.42
Term over the limit, where over    3.24 / 2.95 / 9.38     46.35 / 46.01 / 70.89
Terms over their limit             7,332                  3,400
Over by 10 ps or more              0                      3,374
================================== ====================== ======================

At the top the limit covers a tenth of the terms' sum. The 102 top wires
that couple to nothing even with every coupling kept gain 47.7 ps on
average (49.8 ps at most). In the tile the terms stay within 9.4 ps of
their limits.

All wires by their coupling in the extraction with pairs are given in the
table below, with the mean term on the layout and on both copies and the
mean limit, in ps.

====== ============== ====== ====== ====== ====== ======= =============
Level  Coupling       Wires  Layout Alone  Bare   Limit   Over limit
====== ============== ====== ====== ====== ====== ======= =============
tile   none           10,140 5.36   5.36   5.36   4.44    7,332
tile   under 1 fF     4,196  5.19   5.19   5.19   26.83   59
tile   1 to 5 fF      1,742  6.42   6.42   6.42   80.74   0
tile   5 to 20 fF     282    7.01   7.01   7.01   119.50  0
top    none           3,402  51.22  52.16  52.16  4.90    3,400
top    under 1 fF     1,729  48.31  49.17  49.17  21.53   1,691
top    1 to 5 fF      1,363  48.79  49.59  49.59  35.58   1,216
top    5 to 20 fF     5,665  70.95  71.94  71.94  212.94  61
top    20 fF and more 9      69.62  70.73  70.73  232.25  0
====== ============== ====== ====== ====== ====== ======= =============

3 Terms without neighbours
==========================

The copies hold the routed wires and guides given in the table below.

====== ============================ ======== ======== =================
Level  Database                     Routed   Guided   Term changed
====== ============================ ======== ======== =================
tile   layout                       34,780   34,780   \-
tile   without neighbours' wires    10,137   34,780   on 0 of 16,360
tile   without wires and guides     10,137   10,137   on 0 of 16,360
top    layout                       29,752   29,752   \-
top    without neighbours' wires    3,375    29,752   on 12,090 of 12,168
top    without wires and guides     3,375    3,375    on 12,090 of 12,168
====== ============================ ======== ======== =================

In the tile every term is unchanged to 0.01 ps, on the uncoupled wires
and on the coupled ones, whose own wires are gone as well. At the top the
terms move by -2.2 to +2.0 ps, +0.9 ps on average, so they grow on the
whole when the neighbours go. Removing the guides changes nothing beyond
removing the wires.

4 The reading of the help
=========================

The reading under test is that late edges go by each net's share of wire
and by the neighbours whose windows meet them. Sign-off's
help has no crosstalk part (its topics are block, closing, decks, drawn,
early, function, layout, levels, logic, models, overview, project, spec,
timing, checks, limits and settings, and ``timing`` and ``closing`` say
nothing of coupling). The sentence stands in the layout tool's own help on
its sign-off aim, and that reading is tested here.

Four wires were named, each the median term of its kind. Windows are from
the earliest to the latest arrival at the net's driver, with the terms.
Neighbours and their coupling are from the extraction with every coupling.
The figures are given in the table below.

================================= ========== ========= ========= ======== ======== ======== ===========
Wire                              Term       Alone     Limit     Wire     Cc       Share    Neighbours
                                  ps         ps        ps        share    fF       (Cc)     meeting
================================= ========== ========= ========= ======== ======== ======== ===========
tile, register D                  4.66       4.66      10.57     0.48     0.365    0.37     41 of 42
top, register D                   50.51      51.09     3.12      0.24     0.092    0.15     11 of 12
top, hop into tile 1              69.99      71.38     181.26    0.98     20.409   0.64     211 of 212
top, tile input                   48.58      49.96     15.87     0.46     0.543    0.46     52 of 52
================================= ========== ========= ========= ======== ======== ======== ===========

The wires are ``u_packet_access.address_window[175]$_DFF_P_/D`` (net
``_19817_``, window 247.7 to 336.8 ps),
``u_row_crossing.out_window[96]$_DFF_P_/D`` (``net38335``, 638.0 to 804.8
ps), ``g_tile[1].u_tile/in_window[247]`` (``_09860_``, 651.5 to 934.5 ps)
and ``g_tile[0].u_tile/in_window[157]`` (``_11305_``, 593.9 to 797.1 ps).
Their largest neighbours, with windows that meet theirs, are given below.

.. code-block:: text

   top, register D   clknet_leaf_5__09921_ 0.017 fF (494.8 to 1010.3), _07158_ 0.015 (665.1 to 956.2),
                     _07165_ 0.013 (676.5 to 959.3)
   top, hop          _09280_ 0.568 fF (669.4 to 960.9), _09065_ 0.507 (678.7 to 975.2),
                     hop_net1621 0.465 (598.1 to 807.1)
   top, tile input   hop_net909 0.089 fF (605.2 to 798.3), _11302_ 0.082 (601.2 to 819.5)
   tile, register D  clknet_leaf_9__08186_ 0.061 fF (154.0 to 599.7), hop_in_net413 0.045 (173.3 to 746.6)

The reading fails on every wire. The top's register D wire has a quarter
of the hop's share of coupling and a two-hundredth of its coupling, yet
its term is 72% of the hop's. All four terms stay when every neighbour is
taken away. The share of wire moves the term, but the neighbours do not.
The term of every wire against its share of wire is given in the table
below, in ps.

============== ============== ============== ============== ==============
Share of wire  Tile wires     Tile term      Top wires      Top term
============== ============== ============== ============== ==============
0 to 0.2       5,387          5.43           1,942          50.22
0.2 to 0.4     4,696          5.19           1,246          52.82
0.4 to 0.6     2,900          5.02           928            51.09
0.6 to 0.8     2,145          6.15           863            47.01
0.8 to 0.95    1,195          6.28           1,646          48.62
0.95 to 1      37             9.68           5,543          71.35
============== ============== ============== ============== ==============

A straight line through the top's terms, 44.1 + 22.3 x the share, leaves
an error of 12.9 ps where the terms spread by 14.9 ps. In the tile it is
5.0 + 1.1 x the share, with an error of 1.9 ps.

5 Conclusion
============

- Top: an error of the timer's model. 3,400 of the 3,402 uncoupled wires
  gain more than their coupling can cause, by 46.4 ps on average and 70.9
  ps at most. The 102 wires without any coupling gain 47.7 ps, and no term
  falls by more than 2.2 ps when the neighbours are removed. The term is an
  offset of about 48 ps on every last wire, with about 20 ps more on the
  long wires whose net is nearly all wire.
- Tile: not crosstalk either, but small. The terms stay exactly the same
  without neighbours, and 7,332 of the 10,140 uncoupled wires exceed their
  limit by 3.2 ps on average and 9.4 ps at most. Every coupled wire of 1 fF
  and more stays within its limit.
- The coupled hop wires stay within their limit (61 of 5,665 over, by 6.5
  ps on average), but their terms also stay without neighbours, so they
  do not measure the hops' crosstalk. The bound of run xtalk-bound-2
  remains the measure of it.

6 Checks seen to fail
=====================

``make xtalk-terms-bad-input`` gave the tables a tile reading with its
last line cut short and an extraction with its couplings removed. Both
were refused, as they must be.

.. code-block:: text

   xtalk-terms-bad-input: cut refused: xtalk_terms.py: .../bad/cut/tile_layout.tsv:16361: unparsed line
   xtalk-terms-bad-input: uncoupled refused: xtalk_terms.py: .../bad/uncoupled/tile_every.spef holds no
     coupling capacitance

7 Not run
=========

- Hold at FF, the shift mode and ``g1062`` were not read. Each reading
  times the late side at SS only.
- The copies keep the supplies' wires and, at the top, the tiles' own
  metal, which comes from the tile's obstructions and cannot be removed.
  Neither switches. Other state that the layout tool keeps in the database
  was not removed, so what the term is made of is not known. What moves
  the top's terms by up to 2.2 ps on the copies is not known either.
- The neighbours of section 4 are those of the extraction's couplings.
  No search of the layout's geometry by distance was made.
- The limit takes the net's whole coupling and the resistance to the far
  pin, so it is an upper bound for a single aggressor's edge of equal
  slew. A much faster aggressor can exceed it.
