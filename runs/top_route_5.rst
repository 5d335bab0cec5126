.. ======================================================================
.. top_route_5.rst: the top's grid, pin edges and hold closed
.. ======================================================================

=================================================
Run top-route-5: Grid, Pin Edges and Hold Closed
=================================================

1 Cause
=======

Run top-route-4 failed four sign-off checks. The drop read 5.50% on VDD
and 5.52% on VSS against the top's 2.1% share. Hold missed by 3.0 ps at FF
on ``in_length[10]``. The router left 38 violations where the top's wires
met the tiles' pin edges and where three scan inputs crossed their tiles,
which DRC (16 markers) and LVS (6 shorts) read again.

Sign-off's current file of that run shows where the drop came from. It
draws each tile's current at one node on each M6 strap, at the tile's
centre line, and all the nodes of a tile share one voltage. At tile 3 the
nearest stitch to that line was 2.8 um away on a 0.288 um strap, and the
strap segments there carried 2.6 to 4.4 mA, about 10 to 16 mV. The rest lay
in the mesh, because the bump array began 25 um from the left edge and
left the right 54.5 um of the die without a bump, and M8 was 1.6 um wide
on a 10 um pitch a rail. The project's estimate, with the current drawn in
the same way, set the worst tile's drop at 26 mV up to M9, 1.4 mV in M8,
6.4 mV in M7 and 6.9 mV in M6.

2 Fixes
=======

The grid was sized again from the measured power, as given in section 6.1
of the specification. The bump array is centred, 16 by 4. M8 and M9 are
2.0 um wide on a 6.0 um pitch a rail, the densest the kit allows. Over the
tiles M7 runs in VSS and VDD pairs every 2.7 um, with one pair astride each
tile's centre line, which gives 715 stitches a rail on each tile.

The tile's pins are 0.576 um deep, and the outer 0.384 um of its pin edges
is kept free of its own M4 and M6 (run tile-pin-band-1). Four rows run
beside each row of tiles' outer edge and hold the buffers of all 384 tile
scan ports, so no scan net crosses a tile. M5 is closed over the tiles
between their pin zones and in the halo below their south pins, so the top
reaches every tile pin from M4 or M6 over the band. A new stage repairs
hold and setup on the extracted routed top at SS and FF.

Two passes of this run failed on the way and are not recorded as runs.
The first let the router run M5 up from the rows into 24 south pins, and
sign-off's rule check read 48 end-of-line keep-out faults where those
wires met the tile's own M5 over the pins. The second closed M5 below the
pins, and the router then came down on M5 from inside the tile (42 such
faults), and 37 scan outputs reached their ports with no buffer between,
which the electrical check failed. The closures and the scan output
buffers of section 2 cured both.

The picture below shows M3 to M6 at the tile 1 pin edge in the top's GDS,
the top's wires above and the tile's band below its edge.

.. image:: ../doc/images/bpf_array_pin_edge.png
   :alt: top wires reaching the tile's M3 and M5 pins over the pin band

3 Layout
========

The top was built with ``make final-array gds-array`` (6 min 45 s, 6
threads) at commit d569844. The figures of the stages are given in the
table below, in the flow's own mode.

===================================== ============= =============
Figure                                top-route-4   top-route-5
===================================== ============= =============
Die (um)                              779.49 x      779.49 x
                                      198.72        203.04
Setup at global route (ps)            +53.9         +49.5
Hold at global route (ps)             +20.0         +20.0
Hold before the repair on extraction  \-            +17.0
Hold buffers added on extraction      \-            49
Router violations left                38            0
Top cells (no fill or taps)           22,292        23,293
Clock insertion of clk (ps)           592.8         608.2
Clock skew of clk (ps)                105.6         125.3
===================================== ============= =============

4 Sign-off
==========

The top was signed off in one run, ``signoff run signoff/bpf_array.toml
-j 8 --record`` (44 min 45 s, 12.6 GB largest process). Its results
against run top-route-4 are given in the table below. DRC ran, as
sign-off does, on a sample of 328 of the die's 1,638 windows.

=============================== =================== ===================
Figure                          top-route-4         top-route-5
=============================== =================== ===================
Setup slack at SS               +70.6 ps            +95.6 ps
Hold slack at FF                -3.0 ps             +16.2 ps
Router violations in sign-off   38                  0
DRC markers                     16                  0
LVS shorts                      6                   0
Power                           294.1 mW            295.2 mW
Cell area                       3,496.3 um2         3,586.1 um2
Verdict                         SIGNOFF FAIL        SIGNOFF PASS
=============================== =================== ===================

The drop of each rail is given in the table below. The combined figure is
``make targets``, 1.25 times the sum of the tile's and the top's sign-off
figures.

=============================== =================== ===================
VDD                             top-route-4         top-route-5
=============================== =================== ===================
Top, sign-off                   5.50% (38.6 mV)     1.81% (12.7 mV)
Worst tile node                 tile 3              tile 5
Tile, sign-off                  0.271%              0.238%
Both levels at 1.25 x power     7.21%               2.57%
=============================== =================== ===================

=============================== =================== ===================
VSS                             top-route-4         top-route-5
=============================== =================== ===================
Top, sign-off                   5.52% (38.6 mV)     1.82% (12.8 mV)
Worst tile node                 tile 0              tile 4
Tile, sign-off                  0.240%              0.242%
Both levels at 1.25 x power     7.20%               2.58%
=============================== =================== ===================

The maps below show each rail's drop from sign-off's voltage files, made
by ``make ir-maps``: every cell's supply pin in the spine and the rows,
and each tile's one node as a square, from black through red and yellow to
white at 14.7 mV (2.1%). VDD is above, VSS below.

.. image:: ../doc/images/bpf_array_drop_vdd.png
   :alt: VDD drop map of the top

.. image:: ../doc/images/bpf_array_drop_vss.png
   :alt: VSS drop map of the top

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 301 s
   PASS  slack        36 of 36 items passed, 302 s
         setup/func/SS 0.095637 ns, in_valid to u_cfg_distribute.g_rank[0].strobe[23]
         hold/func/FF 0.016224 ns, scan_in[70] to g_tile[2].u_tile/scan_in[22]
   PASS  lvs          7 of 7 items passed, 666 s
   PASS  routing      6 of 6 items passed, 1110 s
   PASS  ir           2 of 2 items passed, 1124 s
         drop/VDD 1.8149 % (at most 2.1), 12.7 mV at g_tile[5].u_tile
         drop/VSS 1.8239 % (at most 2.1), 12.8 mV at g_tile[4].u_tile
   PASS  drc          3 of 3 items passed, 2673 s
   SIGNOFF PASS bpf_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

5 Own checks
============

On the same netlist and SPEF, ``make flat-timing-all`` passed in both
modes: setup +48.7 ps at SS inside tile 3, hold +7.9 ps at FF inside tile
5, and every packet hop between tiles and ports meets setup by 253 ps at
SS and hold by 39.0 ps at FF.
``make scan-array`` shifted all 201 chains, and ``make scan-tile`` all 24.

``make ir-estimate-array`` on the routed top reads 2.42% on VDD and
2.47% on VSS with each tile's current drawn as sign-off draws it, above
sign-off's 1.81% and 1.82%, and 0.87% and 0.97% with the current spread
over the stitches. ``make targets`` passes, with 2.57% and 2.58% for the
two levels together at 1.25 times the workload's power.

6 Clean rebuild
===============

``make signoff THREADS=8`` on a fresh clone of commit 93a637f, with an
empty build folder and home, rebuilt both levels from the RTL and ran
every step in 1 h 18 min 37 s (12.7 GB largest process). Both sign-offs
read SIGNOFF PASS, their record checks found every figure within 2% of
``runs/signoff.csv``, and the rebuilt tile and top DEFs are identical to
those of the recorded runs. The own checks passed as in section 5.

.. code-block:: text

   SIGNOFF PASS bpf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpf_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan shift: all 24 chains passed
   scan shift: all 201 chains passed
   targets: all passed
