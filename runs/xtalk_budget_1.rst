.. ======================================================================
.. xtalk_budget_1.rst: release 1.3's classes without and with crosstalk
.. ======================================================================

===============================================================
Run xtalk-budget-1: Release 1.3's Path Classes with Crosstalk
===============================================================

1 Run
=====

Release 1.3's layouts (commit d41a6bd, run release-1.3) were read before
anything changed, with ``make xtalk`` of commit d1e1d5b pointed at that
run's build folder: both levels extracted with their couplings kept by
pairs, every class at both grades, both modes, SS for setup and FF for
hold, each level alone on its routed database and both flat, without and
with the timer's crosstalk terms (fitted terms off). It took 7 min 51 s
with two readings side by side. The independent bound ran in the open
timer on sign-off's own extraction of the same layouts (``make
xtalk-bound``, 26 runs, about 25 min), with every coupling counted twice
for setup (``func_ss_x2``), none for hold (``func_ff_x0``), and once to
reproduce sign-off (``x1``). The analysis failed, as expected.

2 Each level alone
==================

The figures at ``g1200`` in the functional mode are given in the table
below, in ps. Shift mode reads the same hold figures, and setup at its
10 ns period passes with over 4 ns; at ``g1062`` setup gains 108 ps on the
register paths, and the ports keep their arrival budgets.

====================== ============== ========= ========= ========
Level and class        Check          Without   With      Delta
====================== ============== ========= ========= ========
tile, register to reg  setup at SS    +53.0     -81.7     -134.7
tile, ``in_``          setup at SS    +71.3     -70.6     -141.8
tile, ``cfg_``         setup at SS    +49.9     -10.6     -60.4
tile, ``rst_n``        setup at SS    +56.9     +9.5      -47.5
tile, ``out_``         setup at SS    +25.7     -13.4     -39.1
tile, register to reg  hold at FF     +6.4      +4.6      -1.8
tile, ``in_``          hold at FF     +10.2     -4.7      -14.9
tile, ``cfg_``         hold at FF     +10.4     -5.8      -16.2
top, hops              setup at SS    +195.0    -6.8      -201.8
top, top to tiles      setup at SS    +122.8    -36.7     -159.5
top, tiles to top      setup at SS    +183.5    +78.3     -105.2
top, own registers     setup at SS    +88.7     -107.3    -195.9
top, inputs            setup at SS    +33.2     -129.3    -162.5
top, outputs           setup at SS    +61.3     -110.0    -171.3
top, crossing bounds   setup at SS    +420.6    +290.4    -130.2
top, hops              hold at FF     +109.3    +96.4     -12.9
top, inputs            hold at FF     +20.6     -1.2      -21.7
====================== ============== ========= ========= ========

The victim that crosstalk slows most on each worst path, as the report
gives it:

.. code-block:: text

   tile, SS   register to register   _17372_         66.8 ps  10.79 fF  coupled 6.09  share 0.56
   tile, SS   in_ to register        net3393         85.9 ps  11.89 fF  coupled 5.28  share 0.44
   top, SS    hops between tiles     _04816_         97.2 ps  29.51 fF  coupled 16.97 share 0.58
   top, SS    top's own registers    net36651        58.9 ps   8.88 fF  coupled 7.11  share 0.80
   top, SS    top's inputs           net32823        65.1 ps   1.67 fF  coupled 0.11  share 0.07

The last line is the model's and not the net's: 0.11 fF of coupling cannot
move a stage by 65 ps, and the tool's terms grow linearly with its
coupling factor on that path (0, 82, 164 and 328 ps at 1, 1.5, 2 and 3),
so they are not scaled by the couplings alone. The clock arrival at every
register is the same in both readings, at both levels.

3 Flat
======

Flat at ``g1200``, functional mode: worst setup +33.2 ps without crosstalk
and -157.1 ps with it (inside tile 0), hops between tiles from +184.1 to
+261.0 ps without and down to -73.9 ps with it; worst hold +6.4 and +2.5
ps. The flat reading has no layout, and its couplings are read with the
netlists: 144,334 fF of 708,387 fF of wire, and 169,046 fF to nets that it
cannot name. On the routed tile alone the same terms without the layout
read -97.4 ps, against -81.7 ps with it.

4 Independent bound
===================

The open timer reproduced sign-off at ``x1`` (top +34.7 / +16.3 ps, tile
+49.5 / +6.1 ps). With couplings doubled or removed:

============================ ========= ========= ========= =========
Path (``g1200``)             Setup x1  Setup x2  Hold x1   Hold x0
============================ ========= ========= ========= =========
top, any path                +34.7     -22.5     +16.3     +10.7
top, worst hop (tile 5 to 6) +220.2    +137.7    +133.8    +93.5
top, configuration to tile 4 +131.1    +32.7     +100.3    +96.7
tile, register to register   +60.8     -38.3     +6.1      +5.6
tile, ``in_``                +78.5     -11.3     +9.8      -5.7
tile, ``cfg_``               +51.2     +32.3     +9.6      -0.4
tile, ``out_``               +49.5     +34.6     +35.6     +34.0
============================ ========= ========= ========= =========

Against the 250 ps hop budget, the worst margin at SS fell from 78.4 ps
(M2, x1) to 0.1 ps at x2, and to -1.9 ps with the over-tile coupling
below. The tile's mean clock insertion at SS rose from 186.1 to 199.9 ps
at x2, and its spread from 14.3 to 20.7 ps.

The coupling share of the 20 nets of the ten worst hops at x2 is 63.5% in
sign-off's extraction and 55.5% in the layout tool's (mean difference -8.0
points; -7.7 over all 4,078 nets of hops mostly on M2). The tool's
extraction gives each net 2 to 5 fF more in total and about the same
coupling.

Neither extraction sees the tiles' own metal under the top's wires: the
top's extraction came out byte-identical with the tile's obstructions
removed. Counting a whole plane of tile metal below and above each
over-tile wire, the tile's same-layer neighbours from its DEF, all doubled,
and its supply metal once, the bound adds at most 27.3 fF to a net
(``hop_net4135``) and 18.3 ps at a hop leg's driver.

5 Result
========

The tool's setup delta exceeds a doubling of every coupling by about half
on the tile (-134.7 against -87.8 ps) and by two and a half times on the
worst hop (-201.8 against -82.5 ps); its hold delta matches removing the
couplings (-12.2 against -11.7 ps on the tile's worst hold, -14.9 against -15.5 ps on its ``in_`` class). Every class
of the table in section 2 that fails gets its fix in the specification,
section 7.7, before the layout changes. Not measured: crosstalk in the
tile's interior under the top's wires, and the tool's terms on the clock
trees, which it does not move.
