.. ======================================================================
.. xtalk_factor_1.rst: coupling factors by circuit simulation
.. ======================================================================

==========================================================
Run xtalk-factor-1: Coupling Factors by Circuit Simulation
==========================================================

1 Run
=====

The factor of a victim net is the multiplier k on its coupling for which
the net, with k times its coupling grounded and its neighbours quiet, has
the delay (driver input to receiver input, at 50%) that it has with every
neighbour switching. Setup takes the neighbours switching against the
victim at SS (0.63 V, 100 C), aligned for the largest delay, and hold
takes them switching the same way at FF (0.77 V, 0 C), aligned for the
smallest. ``make xtalk-factor-census`` counted the wire classes of release
1.4's layout (build of abc7a9d) in 25 s, and ``make xtalk-factor`` built
the table in ngspice 45 with the kit's transistor netlists and models,
about 3,500 decks in 51 min with three runs side by side. The table is
committed as ``scripts/xtalk_factor.tsv``, which the target rebuilds and
compares.

2 Classes
=========

Every wire class was counted by its driver and receiver kinds from the
routed netlists and DEF files of both levels, with its length from the
routed wires and its coupled share of the wire capacitance from sign-off's
extraction. The classes are given in the table below, with the length and
share weighted by coupling.

================== ====== ========================= ================================ ======== =======
Class              Nets   Driver                    Receiver                         Length   Coupled
================== ====== ========================= ================================ ======== =======
top, hop on M2     2,188  tile ``out_`` (BUFx12f)   BUFx12f repeater                 115.8 um 0.62
top, hop on M4     1,097  tile ``out_`` (BUFx12f)   BUFx12f repeater                 117.9 um 0.67
top, hop on M6     2,241  tile ``out_`` (BUFx12f)   BUFx12f repeater                 121.0 um 0.67
top into ``in_``   6,736  BUFx12f (5,526)           tile's BUFx2 behind ``in_``      118.9 um 0.66
top register D     2,213  HB1xp67 (1,197)           SDFHx1 (1,184), SDFHx2 (660)     30.7 um  0.71
top clock            184  BUFx12f (110), BUFx8      SDFH, 8.5 a branch (median)      42.3 um  0.28
tile register D    8,064  INVx1 (3,611), HB1xp67    SDFHx1 (6,478)                   17.0 um  0.61
tile clock           392  BUFx6f_L (367)            SDFH, 24 a branch (median)       39.2 um  0.26
================== ====== ========================= ================================ ======== =======

Each hop is two nets (tile to repeater, repeater to tile) of 116 to 121 um
each. A deck holds the class's driver cell, a 20-segment RC wire with the
class's R and C per um and the receiver cell, with an aggressor wire on
each side carrying half the coupling. The aggressors' drivers are the same
cell with every fin count scaled from 0.125 to 8, so that the slew ratio
(aggressor to victim, 10 to 90% at the driver pin, each with the others
quiet) can be swept on one cell. Each ratio takes the worse victim edge.

3 Factor table
==============

The factors by slew ratio are given in the specification, section 7.7,
and below (a dash is a ratio that the class does not reach on both
edges).

.. code-block:: text

   SS, opposite   0.25   0.35    0.5   0.71      1   1.41      2   2.83      4
   top_hop_m2        -  +2.56  +2.50  +2.42  +2.36  +2.30  +2.19  +2.06  +1.93
   top_hop_m4        -  +2.77  +2.65  +2.50  +2.33  +2.18  +2.00  +1.83  +1.59
   top_hop_m6        -  +2.75  +2.57  +2.44  +2.27  +2.10  +1.88  +1.66  +1.44
   top_tile_in       -  +2.82  +2.72  +2.58  +2.44  +2.32  +2.10  +1.89  +1.64
   top_reg_d         -      -  +3.05  +2.72  +2.46  +2.20  +1.80  +1.42  +1.18
   top_clock         -      -  +2.37  +2.24  +2.14  +2.01  +1.85  +1.67  +1.49
   tile_reg_d        -      -  +2.89  +2.75  +2.56  +2.33  +1.98  +1.65  +1.41
   tile_clock    +2.38  +2.35  +2.28  +2.19  +2.07  +1.95  +1.80  +1.65  +1.49

   FF, same way   0.25   0.35    0.5   0.71      1   1.41      2   2.83      4
   top_hop_m2        -      -  +0.02  +0.03  +0.03  +0.04  +0.05  +0.06  +0.07
   top_hop_m4        -  +0.01  +0.01  +0.01  +0.02  +0.03  +0.04  +0.06  +0.09
   top_hop_m6        -  -0.01  +0.00  +0.01  +0.03  +0.04  +0.06  +0.09  +0.12
   top_tile_in       -      -  -0.00  +0.01  +0.01  +0.02  +0.03  +0.05  +0.07
   top_reg_d     -0.51  -0.42  -0.32  -0.21  -0.11  +0.01  +0.14  +0.24  +0.33
   top_clock         -      -  -0.12  -0.07  -0.03  +0.04  +0.12  +0.20  +0.32
   tile_reg_d        -  -0.79  -0.62  -0.47  -0.36  -0.21  -0.06  +0.10  +0.26
   tile_clock    -0.13  -0.10  -0.08  -0.04  -0.01  +0.07  +0.16  +0.26  +0.38

A doubling falls short on the hops and the wires into the tiles. Their
neighbours are hops of the same drive, at ratios near 1, where the factor
is 2.27 to 2.44. On these long resistive wires the same-way factor stays
within 0.12 of 0, so removing the coupling remains a fair hold bound for
them, but the short register D wires reach -0.5 (top) and -0.8 (tile).
Outside the table the lookup returns 3 and -1, yet ``top_reg_d`` reads
3.05 at a ratio of 0.5, and ``tile_reg_d`` with a rising victim reached
3.43 at 0.24, so 3 is not a limit for short wires with weak drivers.

4 Checks
========

Two equal wires with an equal, aligned opposite edge gave k = 2.105
(victim rising) and 1.883 (falling), 1.994 on average, and the self-test
passed. With the aggressor switching the same way it gave 0.000 on both
edges and failed, as it must (``make xtalk-factor-bad-input``). The lookup
fails on a class that the table lacks.

5 Not run or left out
=====================

- Three of the 256 strength points failed and are left out: an 8x
  opposite aggressor on ``top_reg_d`` pulls the HB1xp67's wire back past
  50% after it has switched (a glitch, whose delay grows to 410 ps with
  the alignment), and two FF decks found no operating point at scaled fins
  (``top_reg_d`` 0.25x, ``top_clock`` 0.5x). ``make xtalk-factor`` counts
  them.
- Thirteen FF points lay below the lowest stable grounded k and were
  extrapolated linearly (down to -0.86).
- The input ramps are 40 ps at SS and 20 ps at FF. Aggressor strengths
  other than 1 are scaled cells, not cells of the kit. Clock branches
  simulate one flip-flop and add the others as their Liberty pin
  capacitance. The ``top_reg_d`` deck's victim is much slower than the
  class's median in the timer (126 and 92 ps against 17.7 ps), because its
  length is the one weighted by coupling.
- The table was not rebuilt from scratch: five SS classes were reused from
  identical decks of an interrupted run of the same script.
- The named victims of the fixed layout (the worst M2 and M4 hops, the
  worst ``in_window`` input with the tiles' metal, a top register D wire
  beside a hop, a clock branch at each level) were not simulated whole,
  since the fixes of release 1.5's layout have not all been made.
