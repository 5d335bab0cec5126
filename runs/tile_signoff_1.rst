.. ======================================================================
.. tile_signoff_1.rst: first whole sign-off of the tile that passes
.. ======================================================================

====================================
Run tile-signoff-1: Tile Sign-off
====================================

1 Run
=====

The routed tile of run tile-route-2 (commit 500b42a, layout rebuilt from
the committed flow) was signed off with ``signoff run
signoff/bpf_tile.toml -j 8 --record``. The run took 14 min 32 s. Its
figures were written to ``runs/signoff.csv``.

2 Result
========

Every check that applies passed. The closing lines of the run are given
below.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 150 s
   PASS  lvs          7 of 7 items passed, 171 s
   PASS  gatesim      24 of 24 items passed, 711 s
   PASS  mutants      2 of 2 items passed, 762 s
   PASS  drc          3 of 3 items passed, 787 s
   PASS  ir           2 of 2 items passed, 833 s
   PASS  clocks       10 of 10 items passed, 860 s
   figures: bench_latency_cycles=8 bench_packets_per_cycle=1 synth_cells=24489
     die_area_um2=9644.7 core_area_um2=9280.8 cell_area_um2=5148.8
     power_mw=29.967 setup_slack_ns=0.032504 hold_slack_ns=0.005955
   SIGNOFF PASS bpf_tile: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record

The worst setup slack (32.5 ps) is on an ``out_`` port at SS, and the worst
hold slack (6.0 ps) is inside the tile at FF. The drop is 0.204% on VDD and
0.197% on VSS at 29.97 mW, against the tile's 0.3% share.

3 Notes
=======

The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
cells' pins and extracted no device. Its DRC deck ran on 36 of the die's 108
windows, and 33,773 markers in 9 rules that stock blocks also break were not
judged. The kit has no antenna rules. The tile was closed with 5 fF on its
outputs, which the top's flow showed to be too light for a 180 um hop
(run top-route-2): the tile's port drive is the next change.
