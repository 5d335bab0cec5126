.. ======================================================================
.. tile_route_2.rst: port buffers, routed repair and sign-off memory
.. ======================================================================

=================================================
Run tile-route-2: Tile Sign-off and Its Memory
=================================================

1 Run
=====

Run tile-route-1 left two faults in the layout: 32 ``cfg_wdata`` inputs
without a port buffer, and 2.4 ps of hold at FF after extraction against
the flow's 6 ps margin. Both were mended in the flow, and the tile was
built again from its placement by ``make route-tile views-tile`` in
1 min 34 s with 8 threads. The whole sign-off was then run once, and each
check group once more on its own to measure its memory and time.

2 Cause and fix
===============

The clock stage puts a ``BUFx2`` on each input whose loads are not all
buffers or flops, and marks it dont-touch. Without the mark, setup repair
took the buffers on the three ``cfg_we`` inputs out again, because they
drive the instruction registers' clock gate enables. A trial without it
left the item failing on those three ports, as the line below shows.

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_we[0], cfg_we[1], cfg_we[2]

Extraction costs the chain links about 4 ps of hold against the routed
estimate, and the hold buffers of placement are sized on the estimate.
The new stage ``5_2_eco`` reads the extracted SPEF of ``5_route``, takes
the fillers out, repairs hold to the 6 ps margin and setup, routes the
changed nets, fills again and routes once more to clear wires beside new
decap cells. It added 395 hold buffers.

3 Stages
========

The figures of each stage are given in the table below. Slack is the worst
over the SS, TT and FF corners loaded together. It is on estimated wires
up to ``5_1_global_route`` and on extracted wires from ``5_route``.
Global routing had no overflow, and the detailed route ended with no
violation.

=================== ======== ======== ======== ======== ========= ====== =========
Stage               WNS ps   TNS ps   Hold ps  Overflow DRC       Area   Time s
                                                        markers   um2
=================== ======== ======== ======== ======== ========= ====== =========
4_cts               +5.0     0        +1.2     \-       \-        5,086  18
5_1 (before repair) -12.7    -83.2    -0.6     0        \-        \-     \-
5_1_global_route    +8.3     0        +5.6     0        \-        5,148  13
5_route             +9.2     0        +4.0     \-       0         5,148  12
5_2_eco             +8.8     0        +6.1     \-       0         5,179  14
6_final             +8.8     0        +6.1     \-       0         5,179  10
=================== ======== ======== ======== ======== ========= ====== =========

The clock tree at each corner is given in the table below, from
``reports/views_clock_*.rpt`` on extracted wires. The spread counts every
register, and the slew counts registers and clock gates.

======== ============ ============ ============ ============
Corner   Insertion    Insertion    Register     Clock-pin
         mean ps      max ps       spread ps    slew ps
======== ============ ============ ============ ============
SS       172.0        180.4        15.1         57.9
TT       127.4        134.8        13.0         43.1
FF       103.0        110.0        13.0         36.9
======== ============ ============ ============ ============

The tree has 231 buffers in LVT. Hold repair placed about 5,960 buffers
in all, nearly one a chain link, because every link runs from a QN pin
straight into the next SI. Shift paths are padded in the flow because
its SDC leaves ``scan_en`` free, so hold in shift mode is repaired by the
same passes as functional hold.

4 Sign-off
==========

The whole sign-off was run by the command below. Every check passed but
``record``, which needs a first ``--record`` run of the tile. The verdict
line and the record item are given below.

.. code-block:: text

   signoff run signoff/bpf_tile.toml -j 8

   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for bpf_tile: run once with --record, and commit it
   SIGNOFF FAIL bpf_tile (not signed off): 27 passed; failed: record; not applicable: frozen,
   macros, antenna, rebuilt, levels, faults

The slack items of the functional mode are given in the table below. Shift
mode has the same hold items and over 5.6 ns of setup.

=================== ======== ======== ========
Item (func)         SS ps    TT ps    FF ps
=================== ======== ======== ========
setup               70.1     178.4    235.1
output_setup        32.5     89.1     120.7
hold                13.8     9.0      6.0
output_hold         69.3     38.0     19.5
=================== ======== ======== ========

The main figures of the run are given in the table below.

======================== ===================
Figure                   Value
======================== ===================
Placed cells             32,267
Cell area                5,148.8 um2
Utilisation              55.8%
Wire length              242,680 um
Router and DRC markers   0 and 0
Power                    29.97 mW
IR drop                  1.47 mV (0.21%)
Clock latency (SS)       176.4 ps
Clock skew               12.8 ps
Port register skew       7.2 ps (limit 47)
Clock-pin slew (TT)      41.9 ps (limit 60)
======================== ===================

A flush of all 24 chains through the final netlist (``make scan-tile``)
passed, 441 shift cycles at 10 ns.

5 Memory and time
=================

Each group was run alone with 8 cores by the command below, on the layout
of section 2 before the dont-touch mark (three buffers fewer). Peak memory
is the sum of the resident memory of the whole process tree, sampled twice
a second, and the largest process is given beside it, from
``/usr/bin/time -v``.

.. code-block:: sh

   /usr/bin/time -v signoff run signoff/bpf_tile.toml --only GROUP \
     --out build/signoff/tile_GROUP -j 8

The top is projected at nine times the tile, the ratio of its 220,000
cells to the tile's 24,489. The projection is linear in every process,
which is an upper bound where a group starts processes whose size does
not follow the design. The figures are given in the table below.

=========== ========== ========= =========== =========== ==========
Group       Tile wall  Tile peak Largest     Top wall    Top peak
                       GB        process GB  (x9)        GB (x9)
=========== ========== ========= =========== =========== ==========
function    2 min 54   2.31      0.77        26 min      21
logic       1 min 21   2.10      0.99        12 min      19
timing      16 min 15  5.94      0.98        146 min     53
layout      7 min 4    6.41      3.87        64 min      58
decks       6 min 54   4.87      1.90        62 min      44
project     2 s        0.10      0.10        \-          0.1
whole run   14 min 48  9.86      4.05        133 min     89
=========== ========== ========= =========== =========== ==========

At nine times, the whole run with 8 cores would need about 89 GB, so the
top must run its groups apart, as the plan says. Three groups come near
or over 48 GB by the linear bound. Their largest processes show where the
memory goes:

* Timing runs six sessions (two modes, three corners) of about 1 GB
  each. At the top the tiles are timed by their Liberty views, so these
  sessions hold the top's own cells and not 220,000. Flat timing belongs
  to the project's script, one corner a session, at about 9 GB each by
  the same ratio.
* Layout is led by one 3.87 GB session that traces every wire for the
  routing check. The top's own wire (the 921-bit spine over the die) is
  several times the tile's, so this one session may reach 30 GB or more.
  It should run with ``-j 2`` at most.
* Decks is led by the 1.75 GB trace of the GDS for LVS, which reads the
  merged GDS and so grows with all 220,000 cells (about 16 GB). The DRC
  windows hold about 0.4 GB each whatever the die. Decks should run last
  and alone, with ``-j 4``.

The timing group's time is mostly the clocks, constrained and exceptions
checks, which took 12 of its 16 minutes. At the top they run on the top's
own cells, so the 146 minutes is not expected there.

6 Open
======

The ``record`` check fails until ``runs/signoff.csv`` holds the tile's
row, and ``signoff/pending`` still lists ``bpf_tile:*``, which the run
reports as covering nothing. Hold at FF is 6.0 ps in sign-off, exactly
the margin kept for flat timing at the top, which was not run. The
``out_`` ports leave a window of about 20 ps between hold at FF and
setup at SS, from which both margins are taken. The memory projection is
linear and was not tried on a design of the top's size.
