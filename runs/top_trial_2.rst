.. ======================================================================
.. top_trial_2.rst: the top's flow with the ingress fix
.. ======================================================================

====================================================
Run top-trial-2: The Top's Flow With the Ingress Fix
====================================================

1 Run
=====

The ingress change of run ingress-trial-1 (trial-4, ``runs/ingress_trial_4.diff``)
was applied to the flow of run top-trial-1 and the top was run with ``make
final-array`` at 8 threads on release 1.4's tile views, the tile held. The
routed top was signed off with ``signoff run --only slack,electrical`` at
``g1200`` and read by ``make xtalk-bound-record`` (setup at SS, hold at
FF, functional mode, ``g1200``) with the x2t and x0 runs beside it. The
flow carries the change from this record on.

2 Results
=========

The figures are given in the table below beside run top-trial-1's.

=============================================== =================== ===================
Figure                                          top-trial-1         top-trial-2
=============================================== =================== ===================
Flow, after ECO, setup / hold (ps)              +11.03 / +18.77     +19.19 / +18.98
Sign-off setup / hold, g1200 (ps)               +6.7 / +18.1        +17.4 / +18.8
Setup with the tiles' metal (x2t), ends         \-                  -5.3, 3
Hold with couplings removed (x0)                +3.3                \-
Top setup at each factor, ends under 0 (ps)     -86.9, 297          -68.8, 52
Top hold at each factor, ends under 0 (ps)      -8.6, 25            +11.3, 0
Hops at each factor, M2 / M4 / M6 (ps)          -45.3/-32.4/-28.4   -77.1/-27.4/-17.1
Hops with the tiles' metal (x2t), M2 (ps)       \-                  -29.3
cfg_wdata to the tiles at each factor (ps)      at least +89.8      at least +46.7
=============================================== =================== ===================

The 52 setup endpoints under 0 at each factor are 24 ``in_window``
inputs, 4 ``in_handle`` and 1 ``in_length``, 13 configuration ranks and
10 ``u_cfg_sync.data`` registers; at x2t only 3 ``u_cfg_sync.data``
registers miss. The top's hold passes under the check of record. The
worst M2 hop moved by 31.8 ps between the two layouts, within the spread
of hop margins between layouts of run hop-trial-1 (22.6 ps standard
deviation).

``make glitch`` did not run to a verdict on this layout: the judgement
stopped on a clock gate (``ICGx5_ASAP7_75t_SL``) that holds a net over
the screen, because the cell's output has no Liberty function from which
to set its holding state. It fails, as a check that cannot run must; the
judgement needs the clock gate's holding states before it can judge this
layout.

3 Not run
=========

- ``g1062``, shift mode, the tile and flat timing under the check of
  record, and the x2 and shift hold runs.
- The glitch verdict (see above), the scan shift check, equivalence, and
  sign-off's other checks.
