.. ======================================================================
.. tile_route_1.rst: first routed tile and its first sign-off
.. ======================================================================

==========================================
Run tile-route-1: Tile Clock Tree to GDS
==========================================

1 Run
=====

The placed tile of run tile-place-1 was taken through the new stages by
``make route-tile``: clock tree and repair (``4_cts``), global route with
repair and fill (``5_1_global_route``), detailed route (``5_route``),
final checks (``6_final``) and the GDS stream. Every stage loads the SS,
TT and FF libraries together and repairs setup and hold over all three.
The flow's SDC leaves ``scan_en`` free, so hold repair also pads the shift
paths, each of which runs from one flop's QN straight into the next SI.
The whole sign-off was then run on this layout by the command below.

.. code-block:: sh

   signoff run signoff/bpf_tile.toml -j 8

2 Clock tree buffers
====================

The first tree was built from RVT buffers. Its insertion delay at SS was
269 to 323 ps, and the output rank to the ``out_`` pins had no window
left between hold at FF and setup at SS. The 5% derates act on every ps
of tree that two registers do not share, which cost about 30 ps on these
ports. Repair after global routing then traded setup against hold and
ended with both failing. The tree was rebuilt from LVT buffers
(``cts_buffers`` in ``flow/tile/backend.tcl``), which brought the
insertion delay down to about 190 ps. The outcome of the two trees is
given in the table below, with slack on estimated wires.

=============================== =============== ===============
Figure                          RVT tree        LVT tree
=============================== =============== ===============
Insertion at SS, ps             269 to 323      160 to 204
Hold buffers, hold repair       8,827           5,364
4_cts setup WNS, ps             +1.6            +3.5
4_cts hold WNS, ps              -7.7            -0.9
4_cts cell area, um2            5,384           5,062
Global route, setup WNS, ps     -18.6           +8.5
Global route, setup TNS, ps     -3,016          0
Global route, hold WNS, ps      -5.3            +5.7
=============================== =============== ===============

3 Sign-off
==========

On the routed layout every check passed except two. The failures are
given below, from ``build/signoff/bpf_tile/report.json``.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 278 s
         fail port_buffers: 32 ports meet logic with no buffer or pad between:
         cfg_wdata[0], cfg_wdata[10], cfg_wdata[11], cfg_wdata[12], cfg_wdata[13] and 27 more
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for bpf_tile: run once with --record, and commit it

Synthesis had left the low 32 ``cfg_wdata`` bits straight on the gates of
the instruction registers' load logic. The clock stage now puts a buffer
on each input whose loads are not all buffers or flops (run tile-route-2).
The record check needs a first ``--record`` run of the tile.

The slack items are given in the table below, at the worst mode. Hold was
2.4 ps at FF on a chain link from the output rank into the packet-access
operand rank, below the flow's 6 ps margin, because extraction took about
4 ps from the estimate. Run tile-route-2 repairs it on extracted wires.

=================== ======== ======== ========
Item (func)         SS ps    TT ps    FF ps
=================== ======== ======== ========
setup               65.4     177.3    237.3
output_setup        32.5     93.1     124.9
hold                12.0     6.5      2.4
output_hold         66.6     35.0     17.2
=================== ======== ======== ========

Clock-pin slew at TT was 42.5 ps (limit 60) and the port registers lay
within 7.2 ps of the mean arrival (limit 47 ps). The run took 19 min 54 s
with 8 cores, and its largest single process held 4.05 GB.
