.. ======================================================================
.. top_area_1.rst: the top rebuilt on the smaller die and signed off
.. ======================================================================

==========================================================
Run top-area-1: Top Rebuilt on the Smaller Die
==========================================================

1 Run
=====

The top of the folded RTL was built from its floorplan to GDS with ``make
final-array gds-array`` (6 threads) on the floorplan of spine-trial-3: a
spine of 51.30 um, channels of 1.998 um, a left end of 10.8 um and a die of
737.154 x 179.28 um (132,157 um2). The tile is release 1.0's (``make
identity-tile``: 16 files match). A first sign-off on commit 7341e6e failed
two checks (section 3); the run was repeated from the clock tree stage on
commit 1dee4d6, and its sign-off, ``signoff run signoff/bpf_array.toml -j 8
--record``, wrote the figures of ``runs/signoff.csv``. The own checks ran on
the same database.

2 Floorplan and global route
============================

The grid stage passed with whole straps: 15 bump columns by 4 rows, 30
bumps a rail against 32 in release 1.1, 222 VDD and 221 VSS feed points.
``make ir-estimate-floorplan`` on the floorplan, before placement, read
0.744% on VDD and 0.751% on VSS with each tile's current spread over its
stitches, and 2.398% and 2.342% with it drawn at the middle of each tile's
M6 straps as sign-off draws it (release 1.1 at floorplan: 0.87% and 0.97%,
2.41% and 2.46%). The tiles are closer to the bumps' middle rows on the
lower die.

At global route (``make spine-cuts``, ``make hop-delay`` and ``make
corner-slack`` on ``5_1_grt.odb``):

.. code-block:: text

   own     all      2203  1506.3    2596  1644.1  3093.0    62.37     71.2       0  x 284.71 um, over tile 1, 51% along
   strips  all       242   135.6     338   289.9   356.0        -     68.0       0  x 556.03 um, over tile 3, 0% along
   hops 5526: worst pin to pin 232.1 ps (M2), skew 1.5 ps, margin 62.2 ps, slew at most 286.2 ps
   slow  setup      47.9  u_counters.g_counter[2].value[63]$_SDFF_PP0_/D
   fast  hold       18.0  u_egress.out_window[2]$_DFF_P_/SI

No gcell of the spine overflows, in its own rows or the strips, and the
router's tightest area reads 118% of what detailed routing can fill, on the
lower pin strip. The router's wire length is 1,785,714 um.

3 First sign-off
================

The first build (commit 7341e6e) routed with no violation, and its
sign-off read SIGNOFF FAIL in two checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 400 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: presetn, rst_n
   FAIL  levels       0 of 1 items passed, 0 s
           fail bpf_tile: no run of its own has judged this GDS; see 'signoff help levels'

- ``port_buffers``: the clock tree stage put a kept buffer on every input
  that reaches a gate, and took inputs that run straight onto flops as
  buffered. The repairs put a buffer on all 97 other inputs that ran
  straight onto flops at placement, but ``rst_n`` and ``presetn`` run only
  into their synchronizers, whose paths carry no hold check. In release 1.1
  each had a buffer from the wire-length repair (``max_length31551`` and
  ``max_length33827``). The stage now keeps a buffer on every input that
  reaches anything but buffers or tiles (114 in all).
- ``levels``: the tile's GDS had been streamed again from its unchanged
  DEF when this checkout's files came out newer than the build, so the
  tile's earlier sign-off had not judged these bytes. With no level
  passing, the top counted no power for its tiles (9.3 mW, and a drop of
  0.60%). The tile was signed off again on the same GDS, and read SIGNOFF
  PASS with 29 checks and its record check equal to ``runs/signoff.csv``.

4 Sign-off
==========

The second sign-off, on commit 1dee4d6 after the tile's, read SIGNOFF
PASS with 29 checks; ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and
``record`` do not apply, and ``--record`` wrote its 15 figures to
``runs/signoff.csv`` (commit 8aaf696). The main items, as the report prints
them:

.. code-block:: text

   SIGNOFF PASS bpf_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals       die_area_um2 1.3216e+05 (at most 1.42e+05); bench_latency_cycles 67 (at most 83); bench_packets_per_cycle 1 (at least 1)
   slack       setup/func/SS 0.059894 ns, u_counters.g_counter[2].value[0]$_SDFF_PP0_/QN to u_counters.g_counter[2].value[63]$_SDFF_PP0_/D
   slack       hold/func/FF 0.016754 ns, u_egress.out_window[4]$_DFF_P_/QN to u_egress.out_window[21]$_DFF_P_/SI
   slack       setup/shift/SS 4.2711 ns; hold/shift/FF 0.016754 ns
   electrical  slew 0 pins over, worst hop_repeater450/A 0.19 ns (at most 0.32); port_buffers 0 ports meet logic with no buffer
   ir          drop/VDD 1.7766 % (at most 2.1), 12.4 mV at g_tile[3].u_tile; drop/VSS 1.7433 % (at most 2.1), 12.2 mV at g_tile[6].u_tile
   power       295.2 mW on the run test=workload, mode func, corner TT (tiles 8 x 35.74 mW from their own run)
   routing     0 of 32667 signal nets open; 0 violations; 0 shorts
   lvs         0 of 1063 ports lack their label on their pin; 0 shorts; 0 of 32669 nets open
   drc         ran 258 rules on 267 of the die's 1332 windows; 533696 markers in 15 rules that stock blocks break too, not judged
   mutants     30 of 30 caught; 19 of 20 caught (survivor 103)
   coverage    441 of 441 lines; 141 of 141 branches
   levels      build/signoff/bpf_tile/report.json says PASS

The group times were 5 min to the timing checks, 14 min to the drop, 25 min
to the mutants and 39 min in all (the decks last), at 8 threads.

5 Own checks
============

On the same database, each make target printed the lines below.

.. code-block:: text

   make scan-array        scan shift: all 201 chains passed (441 clk and 289 pclk cycles)
   make flat-timing-all   func SS: setup +48.7 ps (inside tile 1), hold +27.1 ps; func FF: setup +261.2 ps, hold +7.9 ps
                          (inside tile 2); shift SS and FF: hold +27.1 and +7.9 ps; PASS in all four
   make tile-clock        clk at the tiles 391.6 to 417.2 ps at SS, spread 25.6 ps
   make targets           top channel 2.00 um (at most 12); top chains 9, at most 270 flops (at most 400);
                          clock skew 124.3 ps and insertion 615.5 ps (figures only);
                          drop of both levels at 1.25 x power 2.52% VDD and 2.48% VSS (at most 3); targets: all passed
   make hop-delay         routed, extracted: 5,526 hops, worst pin to pin 182.8 ps, skew 8.3 ps, margin 98.3 ps (M6),
                          slew at most 190.5 ps
   make corner-slack      routed, flow's mode: setup +52.6 ps at SS, hold +17.1 ps at FF
   make xcheck            BENCH PASS (four-state reset simulation of the folded RTL)

Flat timing first stopped at FF on a report line it did not know, the
endpoint line of a clock gating check in the ``pclk`` domain; the script now
reads it (commit c876147), and its four runs pass. The hop delay on the
routed top by layer:

====== ====== =========== =========== =========== ======== ==========
Layer  Hops   Wire mean   Wire max    Pin to pin  Skew     Margin
              ps          ps          max ps      max ps   min ps
====== ====== =========== =========== =========== ======== ==========
M2     2,148  73.6        117.4       182.8       8.3      101.4
M4     2,046  72.7        117.1       181.2       8.3      103.7
M6     1,332  72.5        117.8       182.8       8.3      98.3
====== ====== =========== =========== =========== ======== ==========

6 Release 1.1 beside release 1.2
================================

The table below sets release 1.1 (runs release-1.1, spine-cut-1 and eco-1)
beside this run. Track use is the wires across a cut of the spine's own
gcells at global route, against their free tracks; wire length is the
routed length that sign-off reads.

===================================== ========================= =========================
Figure                                Release 1.1               Release 1.2 (top-area-1)
===================================== ========================= =========================
Die                                   779.49 x 203.04 um,       737.154 x 179.28 um,
                                      158,268 um2               132,157 um2 (-16.5%)
Spine                                 75.06 x 775.17 um         51.30 x 732.83 um
Channels, left end                    10.638 um, 27.216 um      1.998 um, 10.8 um
Bumps                                 16 x 4, 32 a rail         15 x 4, 30 a rail
Track use at the worst cut,           46.6 / 55.3 / 49.6%       69.1 / 79.7 / 75.7%
M2 / M4 / M6
Track use on average, M2 / M4 / M6    29.1 / 36.0 / 31.6%       44.6 / 53.9 / 48.6%
Wire length (routed)                  1,608,641 um              1,536,885 um
Top cells (placed, no fill or taps)   23,295, 3,586.2 um2       24,565, 3,673.9 um2
Setup at SS                           +96.6 ps                  +59.9 ps
Hold at FF                            +16.2 ps                  +16.8 ps
Flat timing, setup SS / hold FF       +48.7 / +7.9 ps           +48.7 / +7.9 ps
Drop, VDD / VSS (top)                 1.81 / 1.82%              1.78 / 1.74%
Drop of both levels at 1.25 x power   2.57 / 2.58%              2.52 / 2.48%
Workload power                        295.15 mW                 295.21 mW
Tile clock spread                     23.0 ps                   25.6 ps
Top skew, insertion delay             125.3 ps, 608.2 ps        124.3 ps, 615.5 ps
Hop margin against 289 ps (routed)    \-                        98.3 ps
===================================== ========================= =========================

The smaller die keeps every target. Setup at SS drops by 36.7 ps to
+59.9 ps; its worst path is now inside a 64-bit verdict counter, where
release 1.1's was the input ``in_valid`` into ``cfg_distribute``. Every hop
keeps at least 98 ps of its 289 ps on the routed top. The top has 1,270
more placed cells than release 1.1's; 114 of them are kept port buffers
(the first build, with buffers only on inputs that reach gates, had 24,371).
The picture below is the routed top (``make picture-readme``).

.. image:: ../doc/images/bpf_array_routed.png
   :width: 100%
