.. ======================================================================
.. xtalk_record_1.rst: release 1.4 under the check of record
.. ======================================================================

====================================================
Run xtalk-record-1: Release 1.4 Under Each Factor
====================================================

1 Run
=====

Release 1.4's layouts (build of abc7a9d, sign-off's extraction of run
release-1.4) were read with ``make xtalk-bound-record`` at both grades:
each coupling grounded at its own factor from the table of run
xtalk-factor-1, by the victim's class and the two nets' slews, with the
clock bound of the specification, section 7.7. The x1 runs of ``make
xtalk-bound`` wrote each net's class, slew and switching window at the
corner of the reading. Each level took 12 copies of its extraction (late
and early, for setup at SS and for hold at FF in both modes, at both
grades) and six runs of the open timer, at 2 threads and five at a time.
A run on the tile, started by hand with sign-off's file as its late,
early and credit copy, gave the timer's own setup of +53.7 ps in every
class, so the credit is given back as the timer takes it. The copy fails
on a windows file without nets or without the period, and ``make xtalk``'s
summary fails on a missing run of the check (both seen once).

The share of the couplings by how their factor was set is given below for
the tile's setup copy at ``g1200`` (the mean factor after each).

.. code-block:: text

   clock    by table 35054 at 1.87, window apart 26729 at 1, by clock 7528 at 1,
            by a held net 11624 at 1, outside the table 1581 at 3
   data     by table 667614 at 2.41, outside the table 180260 at 3,
            by a held net 62585 at 1

2 Results
=========

The worst slack of each reading and the endpoints under 0 are given in
the table below, in ps (x2 is release 1.4's doubling for setup, x0 its
removal for hold, run xtalk-bound-2).

======= ====== =================== =================== ================= =================
Level   Grade  Setup x2            Setup at factor     Hold x0           Hold at factor
======= ====== =================== =================== ================= =================
tile    g1200  +22.2 (0)           -38.1 (10)          +1.1 (0)          -11.8 (17)
tile    g1062  +48.8 (0)           +44.4 (0)           +1.1 (0)          -11.8 (17)
top     g1200  -91.0 (19)          -112.5 (146)        -3.3 (3)          -11.0 (41)
top     g1062  +17.0 (0)           -3.3 (1)            -3.3 (3)          -11.0 (41)
======= ====== =================== =================== ================= =================

Shift-mode hold reads as functional hold at each level. The change by
class at ``g1200`` is given below, in ps.

.. code-block:: text

   level  class                    setup x2  at factor  change   hold x0  at factor  change
   tile   register to register        +66.3       +2.1   -64.2      +6.1       +2.9    -3.2
   tile   in_ to register             +22.2      -38.1   -60.3      +1.1      -11.8   -12.9
   tile   cfg_ to register            +41.8      +26.1   -15.7     +11.6       +5.4    -6.2
   tile   rst_n to register           +38.7      +28.9    -9.8     +18.0       +9.6    -8.4
   tile   register to out_            +48.8      +44.5    -4.3     +35.1      +34.4    -0.7
   top    tile 0 to tile 1            +98.9      +39.4   -59.5    +112.7     +113.1    +0.4
   top    tile 1 to tile 2           +129.0      +78.9   -50.1     +97.4      +93.7    -3.7
   top    tile 4 to tile 5           +108.9      +69.6   -39.3    +109.2     +108.4    -0.8
   top    tile 5 to tile 6            +94.6      +58.2   -36.4     +88.1      +91.7    +3.6
   top    configuration to tile 4      -7.9      -55.4   -47.5     +84.4      +85.8    +1.4
   top    configuration to tile 3     +46.9       +6.5   -40.4     +74.9      +76.7    +1.8
   top    tile 7 to egress           +172.4     +149.1   -23.3     +53.7      +43.8    -9.9
   top    any path                    -91.0     -112.5   -21.5      -3.3      -11.0    -7.7

The hop margins against the 250 ps budget at SS are given below, in ps.

.. code-block:: text

   layer   hops   x2 (wire max, margin)   at factor (wire max, margin)
   M2      1887   217.7, -47.5            243.9, -81.7
   M4      1756   176.1, -22.8            193.1, -45.3
   M6      1883   158.5, +12.1            198.4, -31.2

The clock's mean insertion at the registers at SS moves little under the
check of record, because most of the trees' neighbours are data whose
windows cannot meet the rising edge:

.. code-block:: text

   level  x1      x2      at factor   spread over the tiles x1 / at factor
   tile   187.3   199.8   191.3       -
   top    555.4   598.4   558.5       17.2 / 17.2

3 What misses
=============

- The tile's setup at ``g1200``: its ``in_`` paths into
  ``u_packet_access.operand_regs`` (-38.1 ps on ``in_regs[454]``) and
  register paths near 0. The short register D wires take factors of 2.4
  to 3, against 2 before, and a fifth of the tile's data couplings fall
  below the table's slew ratios and take 3.
- Hold at both levels and grades: the tile's ``in_`` paths (-11.8 ps on
  ``in_regs[516]``) and the top's inputs (-11.0 ps), where the short
  register D wires' same-way factor reaches -0.4 to -0.8 and the capture
  clock's branch is read late at the opposite factor.
- The top's setup at ``g1200``: the hops at 2.3 on their neighbours (M2
  -81.7 ps against the budget), ``cfg_wdata`` into tile 4 (-55.4 ps) and
  the paths above. At ``g1062`` one endpoint misses by -3.3 ps.

The tile passed release 1.4's doubling and removal, so under the check of
record both levels need layout work, which release 1.5's layout takes up.

4 Not run
=========

- Flat timing was not read under the check of record: the flat reading
  runs in the layout tool's plain timer, which has no reconvergence
  credit of this kind yet.
- The table's values below its slew ratios are not bounds: run
  xtalk-factor-1 simulated 3.43 at a ratio of 0.24 on ``tile_reg_d``,
  where the reading takes 3.
- The factor of a coupling comes from its victim's class alone; the
  classes of the top's other data nets (all read as ``top_reg_d``) and the
  tile's input port nets (read as ``tile_reg_d``) were not simulated as
  their own kinds.
- A net with no arrival in the mode is taken as quiet; that it is held by
  case analysis was read from its drivers (the ``scan_en`` trees) for the
  largest ones only.
