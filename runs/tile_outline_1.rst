.. ======================================================================
.. tile_outline_1.rst: tile outline from the first full pass
.. ======================================================================

=============================================
Run tile-outline-1: Tile Outline and Sign-off
=============================================

1 Cause
=======

The first full pass (runs tile-route-2 and tile-ports-1) kept the outline
that the floorplan sized from the netlist plus a 400 um2 allowance, a core
of 166.86 x 55.62 um. The signed-off layout then held 5,329 um2 of cells
and taps, 57.4% of that core against the 52% target, and the placed
stage alone read 52.5%, which the target check failed. The growth came
from the 1,842 hop port buffers and about 4,800 hold buffers of the scan
chains.

2 Fix
=====

The allowance in ``flow/tile/config.tcl`` is now the growth measured on
that pass, 933 um2, so the floorplan sizes the core for 4,396 + 933 um2 at
52%. The tile was rebuilt with ``make route-tile views-tile`` (1 min 49 s,
8 threads) and signed off with ``signoff run signoff/bpf_tile.toml -j 8
--record`` (18 min 28 s). The floorplan report is given below.

.. code-block:: text

   cell_area_um2          4400.5
   allowance_um2          933.0
   core_um                175.770 x 58.590
   die_um                 179.010 x 59.670
   core_area_um2          10298.4
   planned_utilization_pct 51.79
   north_pins_per_um      13.33

3 Result
========

The figures before and after are given in the table below, from the two
whole sign-off runs.

=============================== =================== ===================
Figure                          Before (tile-ports) After
=============================== =================== ===================
Core (um)                       166.86 x 55.62      175.77 x 58.59
Utilization, sign-off           57.4%               51.7%
Setup slack at SS               +33.3 ps            +31.4 ps
Hold slack at FF                +6.8 ps             +8.1 ps
Drop VDD / VSS                  0.256% / 0.261%     0.271% / 0.240%
Power                           35.9 mW             35.6 mW
Verdict                         PASS but record     SIGNOFF PASS
=============================== =================== ===================

.. code-block:: text

   PASS  slack        30 of 30 items passed, 147 s
   PASS  ir           2 of 2 items passed, 816 s
   figures: ... die_area_um2=10682 core_area_um2=10298 cell_area_um2=5286.4
     power_mw=35.608 setup_slack_ns=0.031398 hold_slack_ns=0.008114
   SIGNOFF PASS bpf_tile: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record

The worst setup path is an ``out_`` port at SS, and the worst hold path a
scan link in the output rank at FF. The drop peaks at an output hop buffer
under the north edge, 0.271% against the 0.3% share.

4 Open
======

The top's floorplan was sized around the earlier 170.1 x 56.7 um tile and
has not been rebuilt around this one: its die grows by about 36 um in
width. The outline is to be fixed at RTL freeze, which has not been
declared.
