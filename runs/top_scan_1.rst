.. ======================================================================
.. top_scan_1.rst: top scan chains and scan input hold
.. ======================================================================

============================================
Run top-scan-1: Top Scan Chains and Hold
============================================

1 Run
=====

The top's own 2,348 flops were swapped for scan flops after the floorplan
(stage ``2_2_scan_swap``) and stitched into nine chains after global
placement, with the procedures of ``flow/common/scan.tcl``. The clock
tree and global route stages now read the kit's SS and FF libraries with
the tile's SS and FF views, so hold is repaired at both corners. The
flow was run with ``make route-array`` and 4 threads on the work tree
over commit 8592bd6. It read a copy of the tile's hand-off views written
at 05:48 (``build/flow_trials/array_scan/tile/views``, given as
``TILE_LEF``, ``TILE_LIB`` and ``TILE_LIB_FAST``), because the tile was
being rebuilt during the run. Flat timing read the same copy through
``FLAT_TILE_VIEWS``.

2 Scan chains
=============

Chains never mix clocks. The clk flops fill the eight chains on
``scan_in[192]`` to ``scan_in[199]`` and the pclk flops the chain on
``scan_in[200]``, as the SDC assigns them. The top's scan pins sit on the
left edge, so the flops of each clock are cut into bands by height, and
each chain runs east through every other flop of its band and back west
through the rest. Every chain thus starts and ends near its pins. A
chain whose last flop would be a synchronizer's first stage
(``*.meta$*``) takes its last other flop to the end instead. Chain 196
would have ended on ``u_reset_sync.u_main_clk.meta``, so
``u_drain.remaining[6]`` was moved behind it, for 4.9 um more wire. The
chains are given in the table below (``reports/3_2_scan_stitch.rpt``),
and ``build/bpf_array/scan_chains.txt`` lists them in the tile's format,
numbered by their ports.

====== ======= ====== ========== ====================================================
Chain  Clock   Flops  Wire (um)  Last flop
====== ======= ====== ========== ====================================================
192    clk     269    3,701.1    ``u_ingress.out_window[9]``
193    clk     270    1,891.4    ``u_ingress.out_handle[14]``
194    clk     270    1,589.7    ``u_cfg_distribute.g_rank[1].wdata[52]``
195    clk     270    1,729.3    ``u_cfg_distribute.g_rank[0].strobe[1]``
196    clk     270    1,942.0    ``u_drain.remaining[6]``
197    clk     270    2,111.9    ``u_counters.g_counter[4].value[0]``
198    clk     270    2,157.8    ``u_egress.out_handle[1]``
199    clk     270    2,944.1    ``u_egress.out_window[12]``
200    pclk    189    1,003.5    ``u_apb.staged_word[3]``
====== ======= ====== ========== ====================================================

The wire is the Manhattan length from the pin through the flops at their
global placement. A first ordering in vertical stripes, as in the tile,
left the ends of some chains up to 663 um from the left-edge pins, and
the path from the last flop to ``scan_out`` then missed setup by
128.7 ps at the clock tree.

3 Scan enable tree
==================

``scan_en`` drives 2,373 loads: the 2,348 SE pins, the eight tile pins
and the clock gates' test pins. The flow groups the loads by halving the
longer side of their box, puts a BUFx4 over each group of at most 24 and
a BUFx8 over each group of at most six of those, and keeps these 160
buffers from the repairs. The repair then cuts the long nets from the
port to the BUFx8 level with repeaters. The report of ``3_place.rpt``
reads as follows.

.. code-block:: text

    scan_en tree: 2373 sinks, 189 buffers in 20 levels, largest fanout 19

Without the kept levels the repair gave 196 buffers in 24 levels. It sized
strong buffers of a full tree down to BUFx2 and strung BUFx3 between
them, and a full tree kept whole left 2.5 ns of slew on its top net.

4 Hold into the tiles
=====================

The scan inputs of the tile chains reach the first flop of each chain
with no cell of the top between. At FF the port's data counts from the
mean arrival of the top's registers, while tile 4 is clocked about 60 ps
later. Hold is therefore repaired at SS and FF at once in the clock tree
and global route stages, with the tile's FF view giving the hold
constraint of each ``scan_in`` pin. After global route the worst scan
input into a tile holds by +30.0 ps at FF in the top's own timing
(``g_tile[0].u_tile/scan_in[1]``), against +100.4 ps at SS. Repairing
hold at FF only after global route, with the clock tree stage at SS
alone, left -35.8 ps.

5 Results
=========

Flat timing was run with ``make flat-timing`` in both modes at FF and in
the functional mode at SS, on global-route estimates for the top. Both FF
runs pass, and the worst hold of each lies inside a tile. The figures
are given in the table below beside those of runs top-route-2 and
flat-timing-1, which had no top scan.

============================================= ================ ===============
Figure                                        Before           This run
============================================= ================ ===============
Top cells at global route (no taps, tiles)    19,177           23,017
Top cell area (um2)                           3,004            3,629.6
Hold buffers                                  \-               3,937
WNS at global route, flow mode (ps)           -171.5           -342.6
TNS at global route, flow mode (ps)           -517             -42,192.5
Hold at global route (ps)                     +12.6 (SS)       +10.3 (SS, FF)
Die above detailed-route capacity             9.2%             9.4%
Flat func FF, worst hold (ps)                 -17.0            +6.0
Flat shift FF, worst hold (ps)                -17.0            +6.0
Flat func SS, worst setup (ps)                +16.8            -87.4
============================================= ================ ===============

The flow's WNS and TNS are set by ``scan_en``, which the flow times at the
functional clock with 10% of the period as its input budget. Its worst
end is the pin of tile 3 at -341.1 ps, and the pclk flops' SE pins miss
the 941 ps bound on crossings by up to 259.1 ps. Sign-off holds
``scan_en`` at 0 in the functional mode and times it at 10 ns in shift
mode, where it passes.

The functional run at SS fails on ``in_valid`` to the strobes of
``u_cfg_distribute`` (-87.4 ps), and the hop from tile 0 to tile 1 misses
setup by 4.0 ps. The ``in_valid`` trunk carries two hold buffers
(``hold34486``, ``hold34487``) that serve the clock gate enable of
``u_ingress`` at FF, which now holds by +23.8 ps there. Those lines of the
report are as follows.

.. code-block:: text

     425.0 1161.4 v input external delay
      31.7 1205.0 v max_length32734/Y (BUFx6f_ASAP7_75t_L)
      27.2 1232.2 v hold34486/Y (BUFx2_ASAP7_75t_L)
      23.5 1255.7 v hold34487/Y (BUFx3_ASAP7_75t_L)
     636.0 1577.0   clock network delay (propagated)
     -41.8 1505.2   library setup time
                -87.4   slack (VIOLATED)

6 Trials
========

The scan order and the ``scan_en`` tree were tried in the flow before the
settings above. The results at global route are given in the table below
(flow mode, worst of SS and FF).

======================================================= ========= ========== =========
Trial                                                   WNS ps    TNS ps     Hold ps
======================================================= ========= ========== =========
stripes as in the tile, ``scan_en`` left to the repair  -204.6    -9,172.5   +7.7
bands walked in halves, one BUFx4 level, not kept       -342.6    -74,971.7  +5.7
four strong levels and a root, not kept                 -349.3    -60,053.7  +10.4
four strong levels and a root, kept                     -686.1    -306,150.6 +10.9
bands walked in halves, two kept levels                 -363.9    -49,153.9  +10.0
alternate flops, two kept levels (this run)             -342.6    -42,192.5  +10.3
this run, hold at FF only after global route            -415.8    -63,734.7  -35.8
======================================================= ========= ========== =========

In the trial walked in halves, a band whose south half held no flop of
the left end started its chain 557 um from its pin, and that scan input
missed setup by 331.5 ps.

7 Checks of the flow
====================

The stitching stops on a clock with no chain, on a chain longer than 400
flops, on a chain that holds only synchronizer first stages and on a
scan input that already feeds a tile. Each was seen to fail on a copy of
the floorplan in ``build/flow_trials``, as given in the table below.

=============================================== ======================================================
Bad setting                                     Result
=============================================== ======================================================
no chain for pclk                               ``scan flops on clocks without chains: pclk``
``chain_max`` of 100                            ``clock clk needs chains of 270 flops, over 100``
every flop taken for a first stage              ``chain 192 holds only synchronizer first stages``
a tile chain's ``scan_in[0]`` given to clk      ``scan_in[0] already drives 1 pins``
=============================================== ======================================================

With ``u_egress.out_window*`` taken for first stages, chain 199 ended on
``u_egress.out_handle[13]`` instead and held the same flops.

8 Open
======

The route, the extracted timing and the GDS were not made on this
layout. The top's chains were neither simulated nor proved equal to the
RTL, and sign-off's crossing check was not run on them. The
``in_valid`` path and the hop from tile 0 to tile 1 must be closed at SS.
The flow's timing of ``scan_en`` at the functional clock needs a decision
in the SDC, because no tree reaches the far tiles within its budget.
