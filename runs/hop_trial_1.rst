.. ======================================================================
.. hop_trial_1.rst: hops and cfg_wdata under the check of record
.. ======================================================================

=================================================================
Run hop-trial-1: The Hops and cfg_wdata Under the Check of Record
=================================================================

1 Run
=====

The top flow with the mends of runs top-regression-1 and glitch-trial-1
(trial A's glitch steps, t0) and three trials were run at 4 threads, one
at a time, on release 1.4's tile views. Each routed layout was signed off
for slack and electrical checks at ``g1200`` and read by ``make
xtalk-bound-record`` (setup at SS). t1g was judged at global route alone.

2 Causes
========

On t0, 73 hops miss their 250 ps under the check of record: 58 on M2, 9
on M4 and 6 on M6, most between tiles 1 and 2 (30) and between tiles 5
and 6 (25). Their couplings average 29.9 fF of 47.6 fF, and 98% of that
is to other hops' wires, at a mean factor of 2.34. The worst,
``hop_repeater1125`` into tile 2 on M2, keeps 99.0 ps on sign-off's
extraction, and its wire grows from 82.5 to 188.5 ps under the check.

The ``cfg_wdata`` paths into tiles 3 and 4 run from ``g_rank[3]`` through
an INVx2, a BUFx3 and four BUFx2 repair buffers, and the check adds 130
ps to them. With those drivers at x8 the path's slack goes from -99.1 to
+30.8 ps, at x5 to +6.5 ps.

3 Trials
========

The trials are given in the table below, in ps at SS and ``g1200``.
Margins are against 250 ps, and the cut is the worst one at global
route, with one more track for each spaced wire in parentheses.

====== ======================================== =================== ======= ============= ============== ======== ================
Trial  Change                                   Hops, record        Under 0 cfg 3 / 4     Cut            Sign-off Cells, hold
                                                M2 / M4 / M6                                             setup
====== ======================================== =================== ======= ============= ============== ======== ================
t0     flow as it stood                         -40.1 -39.0 -30.5   73      -42.0 / -56.5 2,196 (2,229)  +8.3     22,980, 5,490
t1     177 hops under 10 ps spaced, cfg_wdata   -34.2 -25.0 -19.9   60      +120.5/+106.7 2,284 (2,421)  +6.8     23,667, 5,895
t1g    73 hops under 0 spaced, cfg_wdata        \-                  \-      \-            2,244 (2,314)  \-       \-
t2     cfg_wdata alone                          -40.6 -55.3 -21.9   101     +99.4 / +85.7 2,181 (2,245)  +7.1     23,181, 5,705
====== ======================================== =================== ======= ============= ============== ======== ================

Every routed trial has 0 DRC errors, a flow hold of at least +18.1 ps
and a sign-off hold of +18.0 ps or more. The routed hop delay without
crosstalk (``make hop-delay``) keeps at least 62.5 ps. At global route
t1g failed the hop delay at -12.0 ps and was not routed. ``cfg_wdata`` to
every tile passes under the check in t1 and t2 (at least +85.7 ps).

The spaced hops of t1 fell from 30.5 to 9.6 fF of coupling, and their
margin under the check rose from -1.3 to +91.4 ps on average (least
+17.6 ps). None of t1's 60 failing hops was on the list. Between t0 and
t2, which differ only in ``cfg_wdata``, 13 of t0's 73 failing hops
failed again, and a hop's margin under the check moved by 22.6 ps
(standard deviation); global route and routing agree on a hop's layer for
36% of hops. A list drawn from one layout therefore does not hold on the
next. About 600 to 800 hops lie within 30 ps of failing, and the worst cut
had room for 91 more tracks.

The repeater's size was timed on t0's copies for its 12 worst hops.
Every other size read slower than BUFx12f, by 2 to 40 ps, because a
larger input loads the first leg.

4 Verdicts
==========

``cfg_wdata`` takes drivers of at least x8 at every tile and twice the
spacing into tiles 3 and 4 (``flow/array/wdata_mends.tcl``, trial t2),
which the flow now carries. Hop spacing by a list is not kept. The hops
stay open, and the next step is a second repeater on long hops, for which
the hop checks (``make hop-delay`` and the bound's hop table) must first
accept more than one repeater on a hop.

5 Not run
=========

- Hold, ``g1062``, the tile and flat timing under the check of record.
- Sign-off's power, IR and DRC.
- The glitch judgement and the clock rule check on the trials.
- A second repeater.
- The repeater's size was timed with the factors held at the as-built
  slews, on a copy and not in a layout.
- The router dropped the rule on 47 of t2's spaced ``cfg_wdata`` nets.
- Step 1's ``make gds-array`` re-streamed the tile's GDS once. The file
  differed only in its date fields and was restored from release 1.4's
  build.
