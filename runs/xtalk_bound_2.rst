.. ======================================================================
.. xtalk_bound_2.rst: release 1.4's layout under the crosstalk bound
.. ======================================================================

==============================================================
Run xtalk-bound-2: Release 1.4's Layout Under the Bound
==============================================================

1 Run
=====

The layout of trial-8 (commit 5b706f7, which release 1.4 rebuilds
unchanged) was read in two ways besides ``make xtalk`` (run xtalk-trial-8):

- ``make xtalk-uncoupled``: for every data pin of a register and every
  input of a tile, the delay of the last wire (driver output to pin) in
  the layout tool's two readings, without and with its crosstalk terms,
  beside the net's coupling in the extraction with pairs. Both levels, at
  SS (setup) and FF (hold), functional mode, ``g1200``.
- ``make xtalk-bound``: the open timer on sign-off's own extraction (run
  xtalk-signoff-1's parasitics) with every coupling counted once and
  twice for setup at SS, once and not at all for hold at FF, at both
  grades and in both modes, each level alone and, new in this run, both
  flat (``make xtalk-bound-flat``; the flat runs use the layout tool's
  plain timer, with no crosstalk terms, as ``make flat-timing`` does, because
  the open timer does not link the netlists without the cells' LEF). Each
  run now counts and lists every endpoint under 0 (``ends.tsv``) and gives
  the clock's arrival at the registers and its spread over the tiles. The
  top is also read with the coupling to the tiles' own metal added (x2t).

2 The crosstalk terms on wires without coupling
===============================================

What the terms add to the last wire into a register or a tile, by the
net's coupling, in ps (setup at SS):

.. code-block:: text

   level  net's coupling    wires   mean    max   over 20 ps
   top    no coupling        3402   51.2   72.4   3221
   top    under 1 fF         1729   48.3   72.4   1644
   top    1 to 5 fF          1363   48.8   71.8   1324
   top    5 to 20 fF         5665   71.0  111.6   5662
   tile   no coupling       10140    5.4   10.4      0
   tile   under 1 fF         4196    5.2   10.4      0
   tile   1 to 5 fF          1742    6.4   12.2      0
   tile   5 to 20 fF          282    7.0   22.5      3

A wire that couples to nothing cannot be slowed by a switching neighbour,
yet at the top the terms add 46 to 52 ps to every such wire, whatever
its length: 1,791 register D pins whose wires hold 0.14 fF on average gain
51.5 ps, and the tiles' ``scan_in`` pins 47.8 ps. In the tile the same
term is 5.4 ps. The terms add nothing to these wires at FF. The help of
the layout tool does not say what this term stands for; it is not the
wire's coupling, and it makes every class of the top about 50 ps worse
than crosstalk on its wires would. On the coupled hop wires (5 to 20 fF,
a share of 0.56 of their wire) the terms add 71.0 ps on average, about
20 ps above the offset.

3 The bound, by level and grade
===============================

Worst slack in ps and the endpoints under 0 in each run (x1: sign-off's
extraction as it is; x2: every coupling doubled; x0: couplings removed;
x2t: x2 and the over-tile coupling):

.. code-block:: text

   run            tile g1200    tile g1062    top g1200       top g1062     flat g1200     flat g1062
   setup SS x1    +53.7 (0)     +53.7 (0)     +45.2 (0)       +153.2 (0)    +42.7          +150.7
   setup SS x2    +22.2 (0)     +48.8 (0)     -91.0 (19)      +17.0 (0)     -91.0          +17.0
   setup SS x2t         -             -       -91.0 (51)      +17.0 (0)          -              -
   hold FF x1     +6.8 (0)      +6.8 (0)      +13.6 (0)       +13.6 (0)     +6.7           +6.7
   hold FF x0     +1.1 (0)      +1.1 (0)      -3.3 (3)        -3.3 (3)      -4.5           -4.5
   shift hold x0  +1.1 (0)      +1.1 (0)      -3.3 (3)        -3.3 (3)      -4.5           -4.5

The tile passes the bound at both grades and in both modes. The top and
flat miss it on few endpoints, all at the top's own paths:

- Setup at ``g1200``, x2, 19 endpoints: one scan link timed in the
  functional mode, ``u_counters.g_counter[0].value[2]`` to
  ``u_row_crossing.out_handle[7]/SI`` (-91.0 ps), a chain link of 25
  buffers across the die; 17 inputs ``in_window`` to
  ``u_ingress.out_window`` D (worst -18.0 ps, ``in_window[250]``), each
  behind the port's length buffer and three ``HB1xp67`` hold cells; and
  ``cfg_wdata[28]`` into tile 4 (-7.9 ps alone, -29.0 ps flat to the
  tile's register). With the over-tile coupling (x2t), 48 of the inputs
  miss (worst -29.1 ps) and ``u_ingress.length`` one more (-1.2 ps).
  Flat, the top's outputs add ``scan_out[194]`` (-1.7 ps).
- Hold at FF, x0, both grades and modes: three inputs ``in_length`` to
  ``u_ingress.length`` D (-3.3 ps alone, -4.5 ps flat).
- At ``g1062`` every setup run passes (+17.0 ps at x2 and x2t).

Every hop keeps positive slack at x2 (worst +94.6 ps alone, +41.9 ps
flat), where the tool's terms read -91.4 ps; against the 250 ps that the
tile budgets leave a hop, the worst margins at x2 are -47.5 ps on M2,
-22.8 ps on M4 and +12.1 ps on M6 (-0.3 ps on M6 at x2t), so the hops'
crosstalk is not spent inside their budget, and the tiles' port slack
carries it.

Clock arrival at the registers (mean, in ps) and its spread over the
eight tiles' clock pins at the top, from the same runs:

.. code-block:: text

   run            tile mean (spread)   top mean   top spread over tiles
   SS x1          187.3 (17.4)         555.4      17.2
   SS x2          199.8 (18.8)         598.4      17.8
   FF x1          90.6 (8.7)           288.6      15.3
   FF x0          84.6 (9.1)           261.4      18.7

Doubling every coupling delays the top's mean insertion by 43.0 ps at SS
and the tile's by 12.5 ps, and moves the skew between tiles by 0.6 ps at
SS and 3.4 ps at FF; both launch and capture take the same factor here,
so these figures show the trees' sensitivity and not a bound on their
skew.

4 What this changes
===================

The verdict of ``make xtalk`` stays that of the tool's terms, and the top
and flat stay open (``signoff/pending``). The bound narrows what is
certainly open on this layout to the endpoints above: 19 setup endpoints
at ``g1200`` (51 with the over-tile coupling) and 3 hold endpoints at both
grades, none inside the tile and none on a hop. Their fixes, not made in
release 1.4: a stronger length buffer on the ``in_window`` ports ahead of
their hold cells; the driver of ``cfg_wdata[28]`` to tile 4; the scan
link re-stitched so that it does not cross the die (in the functional
mode its flop's ``SE`` is held at 0, but sign-off times the ``SI`` check
there); and about 5 ps more hold padding on ``in_length``.

5 Limits
========

- Doubling a coupling is the bound for a neighbour that switches the other
  way with an equal slew; a neighbour with a much faster edge can exceed
  it. Removing it is the bound for one that switches the same way.
- The bound doubles the couplings of clock nets for launch and capture
  alike, so clock-tree crosstalk on the branches that launch and capture
  do not share is not bounded here.
- The flat runs take the tiles' wires from the tile's own extraction,
  which does not see the top's wires over it (the x2t runs bound that at
  the top alone).
