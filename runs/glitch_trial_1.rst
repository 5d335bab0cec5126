.. ======================================================================
.. glitch_trial_1.rst: glitch mends and the regression mends at the top
.. ======================================================================

===========================================================
Run glitch-trial-1: Glitch and Regression Mends at the Top
===========================================================

1 Run
=====

Three trials of the top flow were run with ``make final-array`` at 4
threads on a copy of run scan-links-1's build, the tile held, each from
the floorplan on. Each carried the mends of run top-regression-1 (the top's
clock leaves unspaced, the other glitch classes at twice the spacing, hold
padded with buffers rather than delay cells) and the mends of run
glitch-judge-1 at their causes:

- A: every buffer or inverter weaker than x5 that holds a ``scan_en`` or
  clock gate enable net raised to x5 (247 cells; the fixed ``scan_en``
  tree keeps its cells), and the clock trunks (clock nets that drive no
  register, 81 nets) at three times the spacing;
- B: A, with the ``scan_en`` tree's trunks (nets that drive buffers
  alone) in the same rule (151 nets);
- C: B, with every net into a clock gate's enable in the rule too (200
  nets).

Each layout was read by ``make glitch`` (its own coupled extraction, the
screen and the judgement) and signed off with ``signoff run --only
slack,electrical`` at ``g1200``; A was also read under the check of
record (``make xtalk-bound-record``, sign-off's extraction).

2 Results
=========

The figures are given in the table below beside release 1.4's (runs
release-1.4, glitch-judge-1 and xtalk-record-1) and scan-links-1's.

========================================= ============ ============ ============ ============ ============
Figure                                    Release 1.4  scan-links-1 A            B            C
========================================= ============ ============ ============ ============ ============
Sign-off setup / hold, g1200 (ps)         +45.2/+13.6  +24.0/+18.2  +8.3/+18.1   +8.3/+18.1   +8.6/+18.1
Top nets over the screen                  55           \-           59           60           59
Top nets failing the judgement            3            \-           1            2            2
Hops at a doubling, M2 / M4 / M6 (ps)     -47.5/-22.8/ -14.8/+3.2/  +1.1/+19.0/  \-           \-
                                          +12.1        +1.0         +31.4
Top setup at a doubling (ps)              -91.0        -23.9        -23.7        \-           \-
Hops at each factor, M2 / M4 / M6 (ps)    -81.7/-45.3/ -58.7/-38.1/ -40.1/-39.0/ \-           \-
                                          -31.2        -35.4        -30.5
Top setup / hold at each factor (ps)      -112.5/-11.0 -71.0/-6.9   -93.6/-16.5  \-           \-
Detailed route DRC                        0            0            0            0            0
========================================= ============ ============ ============ ============ ============

The mends of the regression trace bring the hops back: at a doubling the
worst M2 hop keeps +1.1 ps against the budget (-47.5 ps in release 1.4),
and at each factor the worst hop's margin rises from -81.7 to -40.1 ps.
Sign-off's setup falls to +8.3 ps on an ingress input
(``in_handle[12]`` through six hold buffers), where buffers now pad the
hold that delay cells padded before.

The judgement's failing nets were these:

.. code-block:: text

   A  scan_en_net_2_16  scan_en+enable  BUFx8   12.9 fF, share 0.489   fall 302.9 of 248 mV
   B  scan_en_net_2_16  scan_en+enable  BUFx8   13.4 fF, share 0.504   fall 301.9 of 248 mV
      _11522_           enable          INVx5    4.6 fF, share 0.588   rise 180.0 of 147 mV
   C  scan_en_net_2_16  scan_en+enable  BUFx8   13.8 fF, share 0.517   fall 304.7 of 248 mV
      _11522_           enable          INVx5    5.1 fF, share 0.664   rise 206.2 of 147 mV

The three nets that failed on release 1.4 pass in every trial: the clock
trunk ``clknet_9_0__f_clk`` under its rule and the two ``scan_en`` nets
held by BUFx3 at x5. ``scan_en_net_2_16`` drives leaf buffers and clock
gates' SE pins, so it is no trunk by the rule of B; it passes with no
driver up to BUFx24 and needs its coupling below 82% of today's. Its
neighbours and ``_11522_``'s are hop wires crossing it, which the spacing
rule of C does not move, and ``_11522_`` passes with INVx11. The flow
keeps B's steps; both nets stay open.

3 Not run
=========

- B and C were not read under the check of record or at a doubling; C
  only differs from B in the spacing of the enable nets.
- Sign-off at ``g1062`` and the other sign-off checks, the flat and tile
  bound runs, the scan shift check and equivalence were not run on any
  trial.
- No trial carried the ingress change of run ingress-trial-1, whose
  layout moves the same inputs.
