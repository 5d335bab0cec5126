.. ======================================================================
.. top_trial_1.rst: the top's flow with every kept mend
.. ======================================================================

==================================================
Run top-trial-1: The Top's Flow With Its Mends
==================================================

1 Run
=====

The top flow as committed with this record (the scan chains by region of
run scan-links-1, the mends of runs top-regression-1 and glitch-trial-1,
trial B, and the ``cfg_wdata`` mends of run hop-trial-1, trial t2) was run
with ``make final-array`` at 6 threads on release 1.4's tile views, the
tile held. The routed top was read by ``make glitch``, signed off with
``signoff run --only slack,electrical`` at ``g1200``, read by ``make
xtalk-bound-record`` (setup at SS, hold at FF, functional mode, ``g1200``)
with the doubling and removal beside it, and by ``make spine-cuts``. The
layout is a trial: it was not signed off whole, and the tile was not
rebuilt.

2 Results
=========

The figures are given in the table below beside release 1.4's (runs
release-1.4, glitch-judge-1, xtalk-bound-2, xtalk-record-1 and
track-budget-1).

=============================================== =================== ===================
Figure                                          Release 1.4         top-trial-1
=============================================== =================== ===================
Flow, after ECO, setup / hold (ps)              +37.90 / +17.27     +11.03 / +18.77
Sign-off setup / hold, g1200 (ps)               +45.2 / +13.6       +6.7 / +18.1
Top setup / hold, doubling and removal (ps)     -91.0 / -3.3        -28.5 / +3.3
Endpoints under 0 at a doubling                 19                  99
Hops at a doubling, M2 / M4 / M6 (ps)           -47.5/-22.8/+12.1   +1.9/+11.4/+30.2
Top setup / hold at each factor (ps)            -112.5 / -11.0      -86.9 / -8.6
Endpoints under 0 at each factor, setup / hold  146 / 41            297 / 25
Hops at each factor, M2 / M4 / M6 (ps)          -81.7/-45.3/-31.2   -45.3/-32.4/-28.4
cfg_wdata to tiles 3 / 4 at each factor (ps)    +6.5 / -55.4        +103.7 / +89.8
Top nets over the glitch screen / failing       55 / 3              53 / 1
Spine's worst cut at global route (wires)       2,212               2,181
Design area in the flow (um2)                   \-                  89,252
=============================================== =================== ===================

The worst cut holds 1,958 hop wires, 51 configuration, 25 clock, 22
spaced and 125 other wires, 139 below the ceiling of 2,320. Global route
left one congested edge on a clock net, which detailed routing cleared.
The flow raised 247 glitch holders to x5 and 959 ``cfg_wdata`` drivers to
x8, and spaced 151 trunks and 431 ``cfg_wdata`` nets into tiles 3 and 4.

The remaining glitch failure is ``scan_en_net_2_17`` (held by the
``scan_en`` tree's BUFx8, 9.4 fF of coupling, a share of 0.411), which
glitches 260.4 mV against 248 mV held high. Of the 297 setup endpoints
under the check of record, 278 are ingress inputs (246 ``out_window``, 16
``out_handle``, 16 ``length``), 16 are configuration ranks, 2 the drain
monitor and 1 ``out_valid``; the ingress change of run ingress-trial-1
is not in this flow. Sign-off's setup lies on an ingress input whose hold
is padded with buffers.

3 Not run
=========

- ``g1062``, shift mode, the tile and flat timing under the check of
  record.
- Sign-off's other checks (power, drop, DRC, LVS, equivalence), the scan
  shift check and the hop-delay check.
