.. ======================================================================
.. top_regression_1.rst: the top's timing loss from release 1.3 to 1.4
.. ======================================================================

=============================================================
Run top-regression-1: The Top's Timing Loss Since Release 1.3
=============================================================

1 Run
=====

Release 1.4 (commit abc7a9d) lost margin at the top without crosstalk
against release 1.3 (commit d41a6bd), and no cause had been recorded. The
two layouts' worst paths of each class were taken apart in the open timer
on sign-off's extraction and on the flow's extraction with couplings, and
each change that the comparison pointed at was undone or mended in one
trial of the top flow. The tile was not rebuilt; every trial reads
release 1.4's tile views.

The trials ran from a copy of main at 4 threads, one at a time, each from
the floorplan on. A rerun of release 1.4's top without a change (t0, 742
s) gave DEF files identical to the release's at every stage, so each
trial's difference is its change alone. A trial is read in the open timer
on its routed DEF and its own extraction with couplings (``make
xtalk-extract``). On release 1.4 that reading gives exactly the classes of
run xtalk-trial-8 without crosstalk terms (hops +162.1 ps, own registers
+59.6 ps), and on release 1.3 those of run xtalk-budget-1 (+195.1, +88.7).
The bound on the same extraction (couplings doubled, setup at SS) reads
release 1.4 at -118.4 ps, against -91.0 ps on sign-off's.

2 Causes
========

2.1 Hops
--------

On sign-off's extraction the worst hop went from +220.2 to +184.7 ps.
Its parts are given in the table below (ps).

=============================== ====================== ======================
Part of the worst hop           Release 1.3            Release 1.4
=============================== ====================== ======================
Endpoint                        tile 6 in_regs[577]    tile 6 in_regs[323]
Tile's ``out_`` arc             300.8                  308.8
First leg                       45.4                   76.4
Repeater                        56.7                   67.8
Second leg                      46.0                   52.3
Tile's ``in_`` setup            117.2                  89.6
Capture less launch, with CRPR  -16.7                  -23.4
Slack                           +220.2                 +184.7
=============================== ====================== ======================

Timed with the other release's tile view, release 1.4's top reads +201.1
ps on its hops and release 1.3's +205.5 ps. The tile's new views thus take
about 15 ps and the top's own layout about 20 ps. The hop-delay check
reads no tile arc: with release 1.3's tile view release 1.4 still gives
29.4 ps.

The top's layout loss is in the routes. The repeaters stand where they
stood (0.6 um apart on average). The hops' first legs keep their
horizontal length (500.4 and 500.7 mm), but gained 16.4 mm (11%) of
vertical wire, and more of them run on M6 and M7. The mean wire of a hop
rose from 70.8 to 76.5 ps and the worst from 119.4 to 150.0 ps, and 110
hops have less than 70 ps of margin against 2. The skew from tile 0 to
tile 1 rose from 5.6 to 15.9 ps with the new clock tree. The global route
shows little of it (least margin 21.4 against 14.1 ps); the loss appears
after detailed routing.

2.2 Own registers and the bound
-------------------------------

Release 1.3's worst own path is a counter's carry chain
(``g_counter[3].value[1]`` to ``value[58]``, +88.7 ps). Release 1.4 has
two paths below it:

- A scan link from ``u_counters.g_counter[0].value[2]`` to
  ``u_row_crossing.out_handle[7]/SI``, 452 um across the die through 22
  SLVT buffers (660 ps of data), +59.6 ps. It is also the bound's worst
  endpoint (-91.0 ps on sign-off's extraction). Release 1.3 has seven
  links of over 200 um too; its three longest (438 to 469 um) have 13 or
  14 buffers and +185 to +249 ps. Run scan-links-1 has since stitched the
  top's chains by region.
- The counter path to ``value[49]``, +70.5 ps, with a hold cell
  ``HB1xp67`` in front of its D pin (29.9 ps on sign-off's extraction).
  The same counter's path to ``value[58]`` without one reads +88.6 ps, as
  in release 1.3.

The placement changed although the floorplan did not: the timing-driven
placement reads the tile's new views and, through the dont-use list, the
delay cells (trial t3 moves it). The top's own clock tree grew from 5,607
to 6,614 um of wire on the new placement. Release 1.3 already ruled all
58 clock nets above the leaves, so ``-apply_ndr full`` changed nothing
(trial t2).

3 Trials
========

The trials are given in the table below. Slack is in ps at SS, ``g1200``,
functional mode, in the open timer on each layout's extraction with
couplings: hops, own registers and the worst path without doubling, then
the bound's worst with couplings doubled and its endpoints under 0. The
margin is ``make hop-delay`` on the routed top, the cut the worst wire cut
of ``make spine-cuts`` after global routing, cells and hold cells as
``make targets`` counts them, and glitch the top's nets over the screen
(``make glitch-array`` with release 1.4's threshold).

====== ==================================== ====== ====== ====== ============= ====== ====== ============== ======
Run    Change                               Hops   Own    Worst  Bound x2      Margin Cut    Cells, hold    Glitch
====== ==================================== ====== ====== ====== ============= ====== ====== ============== ======
1.3    release 1.3                          +195.1 +88.7  +35.6  (-22.5)       63.6   2,148  22,003, 4,341  140
t0     release 1.4                          +162.1 +59.6  +40.8  -118.4 (20)   29.4   2,212  21,594, 4,055  71
t1     no glitch spacing at the top         +190.6 +80.9  +30.7  -17.3 (33)    62.1   2,219  21,554, 4,039  136
t2     tree built without ``-apply_ndr``    as t0  as t0  as t0  as t0         29.4   2,212  21,594, 4,055  71
t3     hold padded by buffers at the top    +159.0 +101.1 +38.0  -29.0 (2)     38.6   2,227  22,048, 4,730  76
t4     design repair with SLVT              \-     \-     \-     \-            (-8.1) 2,190  21,910, 4,356  \-
ma     t1 for ``scan_en`` alone             +179.8 +70.1  +23.4  -29.4 (61)    39.8   2,213  21,226, 3,651  99
mb     t1 for the clock nets alone          +167.6 +88.0  +38.3  -18.1 (38)    32.3   2,195  21,442, 3,906  84
mbh    mb and t3                            +177.2 +96.9  +37.3  -49.6 (2)     62.0   2,191  21,580, 4,218  84
====== ==================================== ====== ====== ====== ============= ====== ====== ============== ======

Every DEF of t2 is identical to t0's. t4 was read at global route alone
(margin, cells and hold cells), where t0 gives 14.1 ps and 21,507 and
3,968 cells; its skew between tiles rose to 41.5 ps. Release 1.3's bound
is on sign-off's extraction, on which release 1.4 reads -91.0 ps. At
global route the hop-delay margin was 21.4 ps (release 1.3), 14.1 (t0),
20.5 (t1), 13.5 (t3), -8.1 (t4), 19.3 (ma), 21.9 (mb) and 16.9 ps (mbh).

Without any glitch spacing (t1) the hops and the hop-delay margin come
back to release 1.3's, and the scan link with them, but the screen counts
as many nets over the threshold as release 1.3 did, and the worst path
(an ``in_window`` input) loses 10 ps. Neither class alone carries the
hops' loss (ma, mb). Without the clock leaves' spacing (mb) the own
registers and the bound's worst come back at a cost of 13 nets over the
threshold, and without ``scan_en``'s (ma) the inputs lose 17 ps and 61
endpoints fail the bound. Buffers in place of the delay cells (t3) take
the delay cells off the counter paths, at 675 more hold cells (143 um2)
and a new placement. With both (mbh) the hop-delay margin is back at 62.0
ps; mb alone gave 32.3 ps and t3 alone 38.6 ps, so this margin moves by
about 30 ps with the placement alone.

The bound's worst in mbh is again a scan link into ``u_row_crossing``
(from ``u_cfg_distribute.g_rank[1].strobe[1]``, -49.6 ps), on release
1.4's stitching.

4 Verdicts
==========

The verdict on each change is given in the table below.

==================================== ======= ===========================================
Change of release 1.4                Verdict Reason
==================================== ======= ===========================================
Glitch spacing on the top's clocks   mend    +28 ps own registers, +100 ps bound, 13
                                             nets more over the threshold (mb)
Glitch spacing on the other classes  keep    without ``scan_en``'s, inputs -17 ps and
                                             61 ends under the bound (ma)
RVT delay cells padding the top      undo    30 ps on a counter path; own registers
                                             +41.5 ps, 2 ends under the bound against
                                             20 (t3), for 143 um2 of hold cells
``-apply_ndr full``                  keep    no effect (t2)
Top's design repair without SLVT     keep    worse at global route (t4)
Tile's views                         keep    about 15 ps of the hops; not a top step
==================================== ======= ===========================================

The top's clock nets keep the tree builder's rule above the leaves and
the leaves go unspaced; the other classes keep twice the spacing, and the
top pads hold with buffers (``flow/array/config.tcl``, trial mbh).

5 Not run
=========

- Sign-off was not run on any trial, nor ``make xtalk`` with the layout
  tool's crosstalk terms. The trials' figures are the open timer's on the
  flow's extraction, which reads the bound 27 ps worse than sign-off's on
  release 1.4.
- The bound was read for setup at SS with couplings once and twice only:
  not hold with couplings removed, not with the tiles' metal, not at
  ``g1062`` and not flat.
- t4 was not routed; the global route did not justify it.
- Each change ran once. The hop-delay margin and the scan links depend on
  the placement, which moved by tens of ps between trials that differ in
  one step.
- One make run of the hop-delay check rebuilt part of the tile's stages
  in the trials' folder for about 35 s before it was stopped; the tile's
  files were copied back from release 1.4's build and compared equal, and
  no trial read the rebuilt files.
