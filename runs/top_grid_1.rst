.. ======================================================================
.. top_grid_1.rst: top power grid sized from the bump array
.. ======================================================================

=====================================
Run top-grid-1: Top Power Grid
=====================================

1 Grid
======

The top grid joins the tiles' M6 supply straps to a mesh on M8 and M9
that the package bumps feed, and gives the top's own cells M1 and M2 rails
in the spine and at the left end. It was built by ``make floorplan-array``
(``flow/array/pdn.tcl``) and measured by ``make ir-array``. The layers are
given in the table below.

====== ============ ========== ================ ==========================================
Layer  Direction    Width um   Pitch a rail um  Use
====== ============ ========== ================ ==========================================
M1, M2 horizontal   0.018      0.54             rails of the top's rows
M6     horizontal   0.288      5.4              the tile's own straps, its supply pins
M7     vertical     0.544      10.8             stitches onto M6 and the rails' via stacks
M8     horizontal   1.600      10.0             mesh, VSS 5 um from VDD
M9     vertical     1.600      10.0             mesh, VSS 5 um from VDD, bump landing
====== ============ ========== ================ ==========================================

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 one of 0.114 um, the pitches at which the kit's spacing rules for V6
and V8 hold. M8 and M9 carry supply only.

2 Bumps
=======

VDD and VSS bumps alternate on a 50 um square grid from (25, 25) um, VDD
where the sum of the column and row is even, so each rail has one bump per
5,000 um2. The die of 743.364 x 192.780 um holds 15 x 4 bumps, 30 a rail.
The straps of a rail are placed a quarter pitch off each bump centre, so
that under every 16 um footprint lie two M9 straps and two M8 straps of the
bump's rail. The M9 pieces under a footprint are the rail's pins, and the
four crossings of those straps with the rail's M8 straps are its source
points, 120 a rail. The floorplan stage writes them for sign-off to
``build/bpf_array/power_sources.toml`` (a ``[power]`` table, layer M9, x and
y in um) and for the drop analysis to ``bumps_vdd.vsrc`` and
``bumps_vss.vsrc``.

3 Sizing
========

The mesh is sized for 2.5 W/mm2 over the tile rows at 0.63 V, the slow
corner's supply, against the top's share of 2.1% (13.2 mV). One bump then
feeds 2.5 W/mm2 x 5,000 um2 / 0.63 V = 19.8 mA. M8 and M9 are taken at
0.4 ohm a square, so straps of 1.6 um every 10 um give each direction a
sheet of 0.4 x 10 / 1.6 = 2.5 ohm a square. Current that spreads from a
footprint of about 8 um radius to the edge of its bump's share (a circle of
39.9 um radius, 5,000 um2) drops

   V = I R / (2 pi) x (ln(39.9 / 8) - 1/2) = 19.8 mA x 2.5 / 6.28 x 1.11 = 8.7 mV,

or 1.4%, which leaves 0.7% for the vias and the M7 and M6 stitches.

4 Drop estimate
===============

The drop was computed by the router's own analysis with each tile as a sink
of 24.11 mW (2.5 W/mm2 over its 9,645 um2 outline), the top's cells at an
activity of 0.5, M8 and M9 at sign-off's 0.01 kohm/um, and the bump
crossings as the only sources. ``make ir-array`` runs it behind the clock
tree, on ``4_cts``. The results are given in the table below.

=============== ========= ============== =============== ======================================
Stage           Rail      Worst mV       Share of 0.63 V Place
=============== ========= ============== =============== ======================================
floorplan       VDD       10.418         1.654%          tile 3 (656.2, 30.1)
floorplan       VSS       10.302         1.635%          tile 3 (656.2, 29.7)
clock tree      VDD       10.621         1.686%          tile 3 (656.2, 30.1)
clock tree      VSS       10.886         1.728%          left end (23.9, 43.2)
=============== ========= ============== =============== ======================================

The floorplan figures have the tiles alone, the clock-tree figures add the
top's own cells (20.5 mW at that activity) on the tile's hand-off views.
Both are within the 2.1% share, with 0.37% in hand at the worst point. The
lines of the report are given below.

.. code-block:: text

   tile_power_mw            24.11
   top_cells_power_mw       20.50
   total_power_mw           213.39
   VDD_worst_drop           10.621 mV, 1.686% of 0.63 V, at M1 656.1540 30.0840
   VSS_worst_drop           10.886 mV, 1.728% of 0.63 V, at M1 23.9220 43.2000

The same analysis on the placement before the tree read 26.9 mV (4.3%) at
the row crossing's clock gate, which then drives its 930 registers alone and
carries their whole clock power in one cell. That figure is not the grid's,
so the analysis runs behind the tree.

5 Open
======

The tiles' power is the planned density, not a measured one, and the
top's activity is a uniform 0.5. The rails of the top's cells reach M7
only every 5.4 um along a row, which puts the drop of a strong cell on the
thin M1 and M2 rails, and the worst VSS point is already such a cell. This
must be judged again with the workload's activity and the routed top. The
source list has not yet been run through sign-off. The grid is not thinned
to ease routing.
