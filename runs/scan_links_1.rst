.. ======================================================================
.. scan_links_1.rst: top scan chains stitched by region
.. ======================================================================

==============================================
Run scan-links-1: Top Scan Chains by Region
==============================================

1 Run
=====

The top's own chains were stitched by region, and the top flow was run with
``make final-array`` at 4 threads on a copy of release 1.4's tile and top
builds (commit 423df00 with the change). The tile's 126 build files came out
unchanged and its layout equal to release 1.4's. The top with release 1.4's
stitching, run at the same 4 threads, reproduced release 1.4's routed top
exactly, so every difference below comes from the stitching. The top stages
took 12 min 40 s.

2 Cause
=======

Release 1.4 cut the flops of each clock into eight bands by height, and each
chain ran east through every other flop of its band and back. About 1,000 clk
flops lie at the left end and 921 in the row crossing, with only the
configuration ranks and reset stages between them, 80 to 101 um up. The low
bands held no flop between the two ends, so their chains crossed the die in
one link each way. Chain 194's band held one counter flop and 269 row
crossing flops, so the chain also ended in the row crossing. The longest
links of release 1.4's routed top (``scripts/scan_links.py --routed``) are
as follows.

.. code-block:: text

    chain   link_um cells  wire_um  from -> to
      194     532.6  u_row_crossing.out_handle[1]$_DFF_P_ -> scan_out[194]
      193     480.4   15     494.9  u_row_crossing.out_handle[3]$_DFF_P_ -> u_ingress.out_window[232]$_DFF_P_
      194     451.3   22     479.0  u_counters.g_counter[0].value[2]$_SDFF_PP0_ -> u_row_crossing.out_handle[7]$_DFF_P_

The last is the functional path of run xtalk-bound-2 that read -91.0 ps
with every coupling doubled.

3 Fix
=====

The flops of each clock are cut by distance along x from the left-edge pins
into one region a chain, of equal counts. Each chain runs out to the far end
of its region and back as two strands. In its own region a strand takes half
the flops of each 3 um strip. On the way there it takes one flop about every
30 um from the regions it passes, and where a strip holds fewer flops than
strands, the strand furthest behind chooses first. Chains still start and
end at their pins on the left edge. The ports, the chain count and the
tile's stitching are unchanged. The chains at stitching are given in the
table below (``reports/3_2_scan_stitch.rpt``, at global placement).

====== ======= ====== ========== ============
Chain  Clock   Flops  Wire (um)  Longest (um)
====== ======= ====== ========== ============
192    clk     269    501.1      50.2
193    clk     246    750.9      118.5
194    clk     266    702.0      31.9
195    clk     256    1,015.3    112.5
196    clk     255    1,800.7    165.9
197    clk     285    1,741.1    165.7
198    clk     286    1,901.9    165.8
199    clk     296    1,879.9    141.4
200    pclk    189    521.6      61.2
====== ======= ====== ========== ============

No chain is longer than the tile's 341 flops, so the shift length is
unchanged. ``make scan-tile`` and ``make scan-array`` now check every link
against the 200 um limit of the specification, section 7.11, before they
simulate.

4 Results
=========

The figures of the routed top are given in the table below beside release
1.4's. Setup and hold of the final stage are at SS, and those after the ECO
are the worst of SS and FF. The worst link setup comes from the flow's
timer at SS over every scan input of the top's flops.

============================================ ================ ================
Figure                                       Release 1.4      This run
============================================ ================ ================
Longest link between flops (um)              480.4            177.6
Longest port leg (um)                        532.6            77.9
Links over 200 / 100 / 50 um                 8 / 15 / 51      0 / 15 / 50
Total link length (um)                       17,373           10,423
Worst link setup (ps)                        +59.5            +354.4
Worst setup / hold, final stage (ps)         +40.54 / +48.77  +20.15 / +46.50
Worst setup / hold after ECO (ps)            +37.90 / +17.27  +14.91 / +18.39
Cells (no tiles, taps, fill or decap)        22,226           22,147
Hold cells                                   4,055            4,345
Cell area without taps (um2)                 3,426.3          3,407.6
Detailed route DRC, route and ECO            0, 0             0, 0
============================================ ================ ================

The worst setup is now an ingress input, which the restitched chains moved
through the clock tree and the hold padding.

.. code-block:: text

     425.0 1019.7 v input external delay
      51.2 1085.1 v max_length29260/Y (BUFx2_ASAP7_75t_R)
      83.2 1168.3 v hold32738/Y (HB3xp67_ASAP7_75t_R)
      34.7 1203.0 v hold38770/Y (BUFx2_ASAP7_75t_R)
      79.9 1282.9 v hold32739/Y (HB3xp67_ASAP7_75t_R)
            20.2   slack (MET)

Global route left 4 tracks over on 3 gcell edges (release 1.4: 3 on 2),
which detailed routing cleared. Every chain shifted in ``make scan-array``
(201 chains) and ``make scan-tile`` (24 chains).

5 Checks
========

Each check was seen to fail on a bad input, as given in the table below.

========================================== =================================================
Input                                      Result
========================================== =================================================
release 1.4's routed top                   ``scan links: 8 over 200 um``, longest 532.6 um
no chain list, no DEF, a DEF cut short     ``FAIL  no chain list ...``, ``FAIL  no DEF ...``,
                                           ``FAIL  ... is cut short (no END DESIGN)``
``chain_max`` of 290 in the flow           ``chain 199 holds 296 flops, over 290``
========================================== =================================================

6 Open
======

Sign-off, the crosstalk bound, flat timing and the equivalence check were
not run on this layout. Hold at FF comes only from the flow's ECO report.
The ingress inputs lost about 20 ps of setup, so their margin under the
crosstalk bound, already short in release 1.4, must be read again. The
longest link keeps 22 um inside the limit.
