.. ======================================================================
.. release_1_4.rst: release 1.4 built and signed off at both grades
.. ======================================================================

=======================================================
Run release-1.4: Release from a Clean Clone, Two Grades
=======================================================

1 Run
=====

Release 1.4 is commit abc7a9d. It keeps release 1.3's RTL, bench, tile
outline and pins, top die and locked limits, and rebuilds both levels with
the crosstalk work of runs xtalk-budget-1 and xtalk-trial-1 to -8: the
tile's steps time crosstalk, hold is padded by RVT delay cells, the clock
trees carry spacing rules, glitch-sensitive nets are spaced, and the top's
design repair takes RVT and LVT first.

``make release THREADS=8`` ran on a fresh clone of abc7a9d, with an empty
build folder and an empty home, and took 2 h 15 min 18 s (8,118 s). Other
runs of the crosstalk analysis (runs xtalk-bound-2, xtalk-trial-9 and -10)
shared the machine during much of its first 100 minutes. It synthesized and laid
out the tile and the top from the RTL, signed each level off at both
grades under the release bars, the tile's run of a grade before the
top's, ran the own checks at both grades, and ``make handoff`` gathered
the views.

The tile's and the top's final DEF and netlist are byte-identical to those
of the build that run xtalk-signoff-1 signed off, and the crosstalk report
of ``make xtalk`` is identical to run xtalk-trial-8's, so those runs'
figures and run xtalk-bound-2's are also this layout's. Each record check
compared this run's figures with ``runs/signoff.csv``.

2 Results
=========

The sign-off verdicts and main figures of the run are given below.

.. code-block:: text

   SIGNOFF PASS bpf_tile-g1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS bpf_tile-g1062: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS bpf_array-g1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bpf_array-g1062: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   bpf_tile-*      slack   setup/func/SS 0.053682 ns, hold/func/FF 0.006753 ns (both grades)
   bpf_tile-g1200  power   39.80 mW; ir 0.290 % (at most 0.3)
   bpf_tile-g1062  power   35.24 mW; ir 0.257 %
   bpf_tile-*      mutants 100 % of all, 100 % of control; record 16 of 16 items passed
   bpf_tile-*      drc     36 of the die's 108 windows
   bpf_array-g1200 slack   setup/func/SS 0.04519 ns, hold/func/FF 0.013624 ns
   bpf_array-g1062 slack   setup/func/SS 0.15319 ns, hold/func/FF 0.013624 ns
   bpf_array-g1200 power   328.0 mW; ir 1.978 % (at most 2.1)
   bpf_array-g1062 power   290.8 mW; ir 1.752 %
   bpf_array-*     mutants 100 % of all (30 of 30), 95 % of control (survivor 103)
   bpf_array-*     drc     267 of the die's 1,332 windows; record 17 of 17 items passed

The own checks that followed printed the lines below.

.. code-block:: text

   xcheck: BENCH PASS
   scan shift: all 24 chains passed                               (make scan-tile)
   scan shift: all 201 chains passed                              (make scan-array)
   flat g1200 func SS: worst setup 39.8 ps, hold 18.7 ps          PASS
   flat g1200 func FF: worst setup 190.4 ps, hold 6.9 ps          PASS
   flat g1062 func SS: worst setup 147.8 ps, hold 18.7 ps         PASS
   flat g1062 func FF: worst setup 298.4 ps, hold 6.9 ps          PASS
   flat shift SS and FF at both grades                            PASS (4 runs)
   clk arrival at the tiles 401.8 to 418.4 ps, spread 16.7 ps     (make tile-clock)
   PASS: least margin 29.4 ps against 250.0 ps                    (make hop-delay-routed)
   tile classes at 833 and 941 ps: all positive                   (make tile-port-slack)
   xtalk: FAIL (the top alone and flat; the tile passes)          (make xtalk)
   glitch screen failed at: tile array                            (make glitch)
   clock nets above the leaves without a rule: 0 (both levels)    (make clock-rules)
   tile_utilization_pct 51.48 (routed), tile_slvt_pct 7.28, top_slvt_pct 3.77
   ir_drop_combined_g1200 2.84% VDD, 2.77% VSS; g1062 2.51%, 2.45% (at most 3)
   targets: all passed
   make signoff: open, as signoff/pending lists: xtalk glitch

``make handoff`` then wrote every view into ``build/handoff/bpf_tile`` and
``build/handoff/bpf_array``: GDS, LEF, netlists, Liberty and SPEF at SS, TT
and FF, each level's SPEF with couplings (``*_coupled.spef``), an SDC for
each grade and mode, scan chains, the tile's pin order and the top's bump
feed points.

3 Open
======

Two own checks are open, as ``signoff/pending`` lists them, and the
release went on with them, as the crosstalk work allows for a class
missed after three attempts:

- ``make xtalk``: the top alone and flat miss with the timer's crosstalk
  terms at both grades (at ``g1200`` hops -91.4 ps, own registers -237.1
  ps, inputs -136.1 ps setup and -11.4 ps hold, flat -188.3 and -0.6 ps).
  Those terms add about 50 ps to every last wire at the top, coupled or
  not. The bound on sign-off's extraction (run xtalk-bound-2) passes the
  tile and every hop, and names what is certainly open: 19 setup endpoints
  of the top at ``g1200`` (51 with the tiles' metal) and three
  ``in_length`` holds at both grades (-3.3 ps).
- ``make glitch``: 4 of the tile's screened nets and 71 of the top's
  couple over 0.234 of their capacitance.

The hop-delay check's least margin fell from 63.6 ps (release 1.3) to
29.4 ps against the 250 ps hop budget, on the flow's own extraction
without crosstalk.

4 Release 1.3 beside release 1.4
================================

At ``g1200``, functional mode; slack in ps without and with the timer's
crosstalk terms (runs xtalk-budget-1 and xtalk-trial-8), and with
sign-off's couplings doubled for setup and removed for hold (runs
xtalk-budget-1 and xtalk-bound-2):

=============================== ====================== ======================
Figure                          Release 1.3            Release 1.4
=============================== ====================== ======================
Tile, register to register, SS  +53.0 / -81.7          +78.9 / +17.3
Tile, ``in_``, SS               +71.3 / -70.6          +68.5 / +2.1
Tile, ``cfg_``, SS              +49.9 / -10.6          +61.5 / +12.0
Tile, ``out_``, SS              +25.7 / -13.4          +28.8 / +9.6
Tile, ``in_``, FF hold          +10.2 / -4.7           +14.7 / +2.9
Top, hops, SS                   +195.0 / -6.8          +162.1 / -91.4
Top, top to tiles, SS           +122.8 / -36.7         +110.8 / -135.0
Top, tiles to top, SS           +183.5 / +78.3         +161.9 / +30.5
Top, own registers, SS          +88.7 / -107.3         +59.5 / -237.1
Top, inputs, SS                 +33.2 / -129.3         +39.8 / -136.1
Top, outputs, SS                +61.3 / -110.0         +70.3 / -82.9
Top, inputs, FF hold            +20.6 / -1.2           +17.5 / -11.4
Flat, setup SS / hold FF        -157.1 / +2.5 (with)   -188.3 / -0.6 (with)
Bound, tile setup x2 / hold x0  -38.3 / -5.7           +22.2 / +1.1
Bound, top setup x2 / hold x0   -22.5 / +10.7          -91.0 / -3.3
Bound, worst hop setup x2       +137.7                 +94.6
Hop margin at x1 / x2, M2       78.4 / 0.1             48.1 / -47.5
Tile clock, mean SS (x2)        186.1 (199.9)          187.3 (199.8)
Top, skew between tiles, SS     26.0                   16.7
Top clock insertion, most       587.3                  596.8
Spine height, top die           51.30 um, 132,157 um2  51.30 um, 132,157 um2
Tile cells, hold cells          33,173, 4,734          33,690, 5,158
Top cells, hold cells           22,003, 4,341          21,594, 4,055
Tile utilization, routed        51.84%                 51.48%
SLVT share, tile / top          5.3 / 5.0%             7.3 / 3.8%
Workload power, tile / top      40.52 / 333.9 mW       39.80 / 328.0 mW
Drop, tile / top, VDD           0.264 / 2.014%         0.290 / 1.978%
Both levels at 1.25 x, VDD      2.85%                  2.84%
=============================== ====================== ======================

Cells are ``make targets``'s count (fillers and decaps apart). The timer's
crosstalk terms leave every clock arrival as it is in both releases; the
clock rows without a bracket are without crosstalk.
