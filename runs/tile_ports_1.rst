.. ======================================================================
.. tile_ports_1.rst: tile ports that drive a whole hop of the spine
.. ======================================================================

================================================
Run tile-ports-1: Tile Ports That Drive a Hop
================================================

1 Run
=====

Each tile output must drive one hop of the spine to the next tile's
input, with no repeater at the top. The change was tried three times on a
copy of the constraints and floorplan script in a build folder of its
own, then adopted on the work tree over commit e432251. The tile was
built by ``make route-tile views-tile`` with 6 threads, its chains were
flushed by ``make scan-tile``, and the whole sign-off was run. That run
failed on supply drop, so the output buffers were moved, the tile was
built again (2 min 1 s) and signed off once more.

2 Cause
=======

The tile was closed with ``set_load 5`` on its outputs. Synthesis drives
each ``out_`` pin with an ``INVx1`` beside its register, so the tile's
view allowed as little as 46.1 fF on an output, and at the top one hop of
42.5 fF left a 566 ps slew. Each ``in_`` pin reached its first rank over
the tile's own wire, and the view gave 0.63 to 25.5 fF of input load with
slew limits of 186 to 320 ps. The top could only meet these limits with
repeaters on every hop.

3 Fix
=====

3.1 Hop load
------------

The load set on every ``out_`` port is the worst hop with its receiver,
derived in the table below. The wire is taken on M4, which has the
highest capacitance per um of the routing layers in the platform's RC
settings. The pin allowance of 1.2 fF is the largest ``in_`` load of the
first adopted view (1.19 fF at FF). The final view has at most 0.84 fF.

======================================= ===========
Item                                    Value
======================================= ===========
Hop length, tile pitch and legs         250 um
M4 capacitance                          0.1894 fF/um
Wire                                    47.4 fF
Next tile's ``in_`` pin                 1.2 fF
``set_load`` on ``out_*``               48.6 fF
======================================= ===========

3.2 Port buffers
----------------

The floorplan puts a ``BUFx2`` on every ``in_`` port and a ``BUFx12f``
(RVT) on every ``out_`` port before placement. Each buffer is packed as
close to its pin as the rows allow and held FIRM and dont-touch with its
port net. The input buffers fill the top rows. The output buffers start
10 rows down, over the last M6 strap pair (section 6), and stand at most
5.0 um from their pins.

.. code-block:: text

   hop_port_buffers       1842
   hop_buffer_reach_um    5.010

The inputs keep ``BUFx4`` as their driving cell, because sign-off holds
every input to the driver of its ``[[timing.port]]`` entry. The slew that
a hop gives at an ``in_`` pin (section 5) stays under the pin's 320 ps
limit in the view, and the view's input arcs are tables over slew, so the
top times the real slew.

3.3 Output hold
---------------

The output minimum was moved from -30 ps to -15 ps. The hop wire itself
now carries at least 24.4 ps at FF (180.6 um of M7, the layer with the
lowest RC), so an output held 15 ps past the edge, the 10 ps hold
uncertainty and the wire together cover the 40 ps of skew between tiles.
With -30 ps, hold repair padded the ``out_`` paths, and at SS they were
the tile's worst paths (3.7 ps after routing in trial 1).

4 Trials
========

The trials are given in the table below at global route, beside the tile
before the change and the adopted tile. Slack is on estimated wires,
setup at SS and hold at FF, in ps. The pin slew is at SS into the load of
each run's own SDC.

================ ======== ======== ======== ======== ======== ======== ======= ====== =======
Run              Out      Out      Out      In       In       Out      Cells   Hold   Area
                 buffer   min ps   setup    setup    hold     slew             bufs   um2
================ ======== ======== ======== ======== ======== ======== ======= ====== =======
before           \-       -30      +10.3    +119.9   +7.3     169.4    31,872  5,564  5,148
trial 1          R, top   -30      +3.0     +117.4   +7.9     81.2     31,995  3,480  5,245
trial 2          L, top   -30      +5.5     +114.3   +8.3     69.9     32,152  4,076  5,288
trial 3          R, top   -15      +12.0    +116.5   +5.9     81.8     31,648  3,523  5,226
adopted          R, row   -15      +11.1    +108.5   +7.0     87.8     32,599  4,382  5,297
                 10
================ ======== ======== ======== ======== ======== ======== ======= ====== =======

Hold on ``out_``, against each run's own minimum, was +5.7, +8.9, +8.9,
+18.3 and +25.6 ps in the same order. The LVT buffer gained 2.5 ps of
setup for 600 more hold buffers, so the RVT buffer was kept.

The tile before and after the change is compared in the table below on
the extracted wires of ``6_final``.

============================ ============ ============
Figure                       Before       After
============================ ============ ============
Setup, all ends (SS)         +8.7 ps      +12.3 ps
Hold, all ends (FF)          +6.1 ps      +8.1 ps
``out_`` setup (SS)          +8.7 ps      +12.3 ps
``out_`` hold (FF)           +8.6 ps      +26.5 ps
``in_`` setup (SS)           +133.4 ps    +111.5 ps
``in_`` hold (FF)            +6.1 ps      +8.6 ps
``out_`` pin slew (SS)       151.7 ps     82.4 ps
``in_`` pin slew (SS)        112.2 ps     15.3 ps
Cells                        32,267       33,027
Hold buffers                 5,959        4,810
Cell area                    5,179 um2    5,329 um2
Router violations            0            0
============================ ============ ============

5 Hop
=====

One hop was timed on the tile's SS and FF views outside the flow.
``out_valid`` of one copy drives ``in_valid`` of another over a wire of 50
RC sections with the platform's layer values, both copies on an ideal
clock. The results are given in the table below (SS, in ps).

======================== ============ ============ ============ ============
Hop                      View         Out slew     Wire delay   In slew
======================== ============ ============ ============ ============
250 um of M4             before       661.7        118.4        739.1
250 um of M4             after        57.9         97.2         306.7
180.6 um of M4           after        54.0         52.7         169.5
180.6 um of M6           after        56.6         30.0         105.7
======================== ============ ============ ============ ============

Before the change, the 250 um hop broke the output's 46.1 fF limit
(49.1 fF) and the input's 319.5 ps slew limit. After it, no limit is
broken. The new view allows 368.6 fF on every output and 320 ps on every
input, and its ``in_`` pins load 0.58 to 0.84 fF. At FF the shortest wire
delay is 24.4 ps, on 180.6 um of M7.

6 Supply drop
=============

In the first sign-off the output buffers filled the nine rows under the
north edge, above the last M6 strap pair (VDD at y = 52.2 um). Their
current, which now charges the hop, reached those rows only along the M5
straps, and the drop there failed its limit of 0.3%.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 958 s
         fail drop/VDD: 0.38471 % (at most 0.3), 2.69 mV at hop_out1366 (123.066, 55.89)
         fail drop/VSS: 0.40729 % (at most 0.3), 2.85 mV at hop_out250 (33.858, 55.62)

Below y = 53 um the drop stayed under 1.2 mV. With the output buffers
ten rows down, around the strap pair, ``signoff run --only ir`` passed
with 1.79 mV (0.256%) on VDD and 1.83 mV (0.261%) on VSS, both at output
buffers.

7 Sign-off
==========

The whole sign-off was run on the second build by the command below.
Every check passed but ``record``, whose figures in ``runs/signoff.csv``
are still those of run tile-signoff-1. The run took 17 min 50 s.

.. code-block:: text

   signoff run signoff/bpf_tile.toml -j 8 --out build/signoff/bpf_tile_ports

   FAIL  record       14 of 16 items passed, 0 s
         fail cell_area_um2: 5298.8, recorded as 5148.8 (within 103)
         fail power_mw: 35.896, recorded as 29.967 (within 0.599)
   SIGNOFF FAIL bpf_tile (not signed off): 27 passed; failed: record; not applicable: frozen,
   macros, antenna, rebuilt, levels, faults

The slack items of the functional mode are given in the table below,
beside those of run tile-route-2. Output hold counts against -15 ps now
and against -30 ps before.

=================== ========== ========== ========== ==========
Item (func)         SS before  SS after   FF before  FF after
=================== ========== ========== ========== ==========
setup               70.1       50.6       235.1      250.8
output_setup        32.5       33.3       120.7      117.8
hold                13.8       24.1       6.0        6.8
output_hold         69.3       96.9       19.5       41.5
=================== ========== ========== ========== ==========

No pin is over its slew or capacitance limit, and every port has its
buffer. Power rose from 29.97 to 35.90 mW with the hop load on every
output. A flush of all 24 chains through the final netlist
(``make scan-tile``) passed, 441 shift cycles at 10 ns.

8 Open
======

Synthesis reads the 48.6 fF load on the ``INVx1`` that drives each
output, since the buffer is added in the floorplan, and reports
-112.8 ps on those paths. Its estimate, which counts port buffers, still
meets the clock. The longest hop gives a 306.7 ps slew on M4, 13 ps
inside the input's limit, so the top must keep hops under 250 um or put
the longest ones on M6. The supply drop keeps 0.04% of margin. The hop
check of section 5 is not part of the flow. Flat timing and the top's
route were not run on the new views.
