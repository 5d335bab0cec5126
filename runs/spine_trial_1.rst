.. ======================================================================
.. spine_trial_1.rst: spine heights judged at global route (trials 1 to 3)
.. ======================================================================

==========================================================
Runs spine-trial-1 to -3: Spine Heights at Global Route
==========================================================

1 Runs
======

Each trial built the top of the folded RTL from its floorplan to global
route with ``make route-array`` (6 threads) and was read with ``make
spine-cuts``, ``make hop-delay`` and ``make corner-slack``. They share the
floorplan of commit f9af08a but for the spine's height:

- spine-trial-1 (commit f9af08a): the worst cut of run spine-cut-1 at 70% of
  the free tracks, a spine of 53.46 um. It was then routed in detail.
- spine-trial-2: the same at 80% (``spine_track_use`` 0.80 in a scratch
  copy of the settings, not committed), a spine of 46.98 um.
- spine-trial-3 (commit 7341e6e): the nearest height to trial 1's at which
  the bump mesh lies whole in the core (section 4), a spine of 51.30 um,
  with the worst cut at 72.5% of the free tracks by the measured cut. It
  was then routed in detail (run top-area-1).

In both, the channels between tiles are 2.0 um and the left end 10.8 um
(section 5.2 of the specification says what each carries), so the die is
737.15 um wide and the tile pitch 181.008 um against 189.648 um before.
The slack is in the flow's SDC mode, which leaves ``scan_en`` free and so
times the paths of the functional and shift modes together.

2 Results
=========

The table below gives the trials beside release 1.1's global route (run
spine-cut-1). Cut figures are of the spine's own gcells, apart from the pin
strips; the worst cut is the one with most wires on M2, M4 and M6 together.

================================= ============ ============ ============ ============
Figure                            release 1.1  trial 1      trial 2      trial 3
================================= ============ ============ ============ ============
Spine height um                   75.06        53.46        46.98        51.30
Die um                            779.49 x     737.15 x     737.15 x     737.15 x
                                  203.04       181.44       174.96       179.28
Die area um2                      158,268      133,749      128,972      132,157
Own gcell rows                    128          91           79           87
Worst cut, wires                  2,218        2,196        2,192        2,182
  on M2 / M4 / M6                 881/840/566  869/829/581  886/816/568  881/822/586
Worst cut, share of free tracks   48.7%        67.9%        78.0%        70.5%
  on M2 / M4 / M6 %               46.6/55.3/   64.6/76.7/   75.9/87.0/   68.5/79.6/
                                  49.6         71.7         80.8         75.7
Mean cut, wires                   1,459        1,508        1,499        1,507
Overflowing gcells, own / strips  0 / 0        0 / 0        0 / 0        0 / 0
Wire length (router) um           1,827,820    1,760,674    1,775,032    1,782,169
Setup at SS ps                    +48.9        +35.4        +36.2        +40.8
Hold at FF ps                     +19.7        +20.0        +19.6        +20.0
Hop margin, worst ps (layer)      57.7 (M2)    53.6 (M2)    47.3 (M2)    57.8 (M2)
Slew at tile inputs, worst ps     271.4        251.2        270.0        259.6
================================= ============ ============ ============ ============

Hop delay at SS by layer, wires estimated from the global route, against
289 ps for the hop's wire and the skew between tiles (margin = 289 less the
pin-to-pin delay with the repeater, less the skew):

============== ===== =========== =========== =========== ========== ======== ========
Trial          Layer Hops        Wire mean   Wire max    Pin to pin Skew     Margin
                                 ps          ps          max ps     max ps   min ps
============== ===== =========== =========== =========== ========== ======== ========
spine-trial-1  M2    2,142       104.0       153.9       224.5      17.6     53.6
               M4    2,098       90.6        137.9       208.5      17.6     65.1
               M6    1,286       83.4        137.1       208.7      17.6     62.7
spine-trial-2  M2    2,175       105.4       154.9       227.7      14.5     47.3
               M4    2,071       92.4        140.9       214.5      14.5     66.1
               M6    1,280       84.5        144.7       214.2      14.5     76.5
spine-trial-3  M2    2,113       105.0       152.8       228.3      2.9      57.8
               M4    2,081       92.4        151.3       225.3      2.9      62.5
               M6    1,332       85.0        142.5       214.5      2.9      79.4
============== ===== =========== =========== =========== ========== ======== ========

3 Reading
=========

- The worst cut carries the same wires at every height, 2,192 to 2,218, so
  the measured cut of release 1.1 holds for the smaller spine. It moved
  from over tile 2 to over tile 1, both in the middle of a tile.
- Neither trial overflows a gcell, in the spine's own rows or in the strips.
  The router's own account reads 119% (trial 1) and 116% (trial 2) of what
  detailed routing can fill at its tightest area, on the upper pin strip,
  against 118% for release 1.1.
- The hop bands keep their width along each tile edge, so the empty middle
  of the spine, about 30 um in release 1.1, narrows to a few um (trial 3's
  map below, M2, M4 and M6 from top to bottom). M4 is the fullest layer at
  the worst cut.
- The shorter tile pitch shortens the wires by 3.7% (trial 1), and the
  hops' worst wire delay falls by 5 to 19 ps by layer. The M2 hops remain
  the slowest, and every hop leaves at least 47 ps of the 289 ps.
- Setup at SS is 13 ps lower than release 1.1's at global route in trial 1;
  its worst path is the ingress input ``in_valid`` into ``drain_monitor``
  at the left end, now 10.8 um wide.

Trial 1 was taken first and routed in detail. Trial 2 shows that the own
gcells take an 80% spine at global route too, but with M4 at 87% of its
free tracks at the worst cut and the M2 hops 6 ps closer to the budget.

4 The mesh at the core's edge
=============================

Trial 1's detailed route ended with one violation: M8 spacing along the
core's bottom edge, between a 0.5 um VDD piece at y 2.426 um and a 0.124 um
VSS piece at y 2.134 um, 0.168 um apart, both 724 um long. Neither is a
strap of the mesh. The M8 straps stand a quarter pitch off the bump
centres, which are centred on the die, so the die's height sets how far
the first strap lies from the core's edge: 2.06 um in trial 1, against
0.86 um in release 1.1. pdngen filled that room with the two pieces.

The power grid stage now stops on any M8 or M9 piece narrower than the
mesh. On trial 1's floorplan it stopped with::

   Error: pdn.tcl, 246 2 strap pieces narrower than the mesh's 2.000 um:
   VDD M8 0.500 um wide at (9.988 2.426); VSS M8 0.124 um wide at (4.588 2.134)

Twelve spine heights, in pairs of rows from 51.30 to 61.56 um, were taken
through the floorplan, scan and grid stages in a scratch copy with the
height forced. Three came out whole: 51.30, 59.94 and 61.56 um, where the
first strap's centre lies 1.98, 0.30 and 1.11 um from the core's edge. The
nine others had pieces; for them the grid stage's offset puts the first
strap's centre 2.52 to 5.76 um from the edge. The floorplan therefore takes the nearest height to the need at
which the first strap's edge lies less than a strap gap (1.0 um) from the
core's edge, with the worst cut at most 75% of the free tracks, which trial
2's 78% bounds. That is 51.30 um, 2.16 um under trial 1, at 72.5% by the
measured cut (trial 3). Its grid stage passed with no piece, and the
router then found the worst cut at 70.5%, no overflow, and every hop at
least 57.8 ps inside its budget. Trial 3 is taken and routed in detail
(run top-area-1).

The map of trial 3 is below: M2, M4 and M6 from top to bottom, each from
the top row's pin band to the bottom row's, one pixel a gcell across and
three down, blue empty and red full (``make spine-cuts``).

.. image:: ../doc/images/spine_trial_3.png
   :width: 100%
