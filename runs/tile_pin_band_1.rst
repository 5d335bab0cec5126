.. ======================================================================
.. tile_pin_band_1.rst: pin band on the tile's pin edges
.. ======================================================================

===============================================
Run tile-pin-band-1: Pin Band on the Pin Edges
===============================================

1 Cause
=======

Run top-route-4 left 38 router violations in the top, most of them where
its wires reach the tiles' M3 and M5 pins. The pins were 0.288 um deep, and
the tile's own M4 and M6 wires ran up to 59.59 um of the 59.67 um edge to
reach them from inside, so the abstract closed M4 and M6 over the pins but
for the last track. The top's vias to the pins sat on that track and broke
spacing and end-of-line rules against the tile's wires.

2 Fix
=====

The pins are 0.576 um deep, and the outer 0.384 um of both pin edges is a
routing obstruction on M4 and M6 inside the tile (``pin_band`` in
``flow/tile/config.tcl``). The tile reaches its pins over their inner
0.192 um. The views stage removes the obstructions before it writes the
abstract, whose M4 and M6 obstructions now end at 59.21 and 59.17 um.

The tile was rebuilt with ``make route-tile views-tile`` (1 min 22 s, 8
threads) and signed off with ``signoff run signoff/bpf_tile.toml -j 8
--record`` (17 min 20 s, 4.3 GB).

The pictures below show M3 (blue), M4 (red), M5 (green) and M6 (orange) at
96 to 101 um along the north edge, before (the tile of commit 78dc01d) and
after. They are made by ``make picture-pin-edge``.

.. image:: ../doc/images/bpf_tile_pin_edge_before.png
   :alt: tile pin edge before, M4 and M6 wires up to the edge

.. image:: ../doc/images/bpf_tile_pin_edge.png
   :alt: tile pin edge after, only the M3 and M5 pins in the outer band

3 Result
========

The figures before and after are given in the table below, from the two
whole sign-off runs.

=============================== =================== ===================
Figure                          tile-outline-1      tile-pin-band-1
=============================== =================== ===================
Setup slack at SS               +31.4 ps            +41.0 ps
Hold slack at FF                +8.1 ps             +7.7 ps
Drop VDD / VSS                  0.271% / 0.240%     0.238% / 0.242%
Power                           35.6 mW             35.7 mW
Cell area                       5,286 um2           5,277 um2
Router violations               0                   0
Verdict                         SIGNOFF PASS        SIGNOFF PASS
=============================== =================== ===================

.. code-block:: text

   PASS  routing      rules: 0 violations; shorts: 0 shorts
   PASS  slack        output_setup/func/SS 0.041034 ns, u_output.out_regs[187] to out_regs[187]
   PASS  ir           drop/VDD 0.23814 %, drop/VSS 0.24214 % (at most 0.3)
   SIGNOFF PASS bpf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The effect on the top is given in run top-route-5.
