.. ======================================================================
.. tile_place_1.rst: first placement of the full-size tile
.. ======================================================================

==================================
Run tile-place-1: Tile Placement
==================================

1 Run
=====

The tile netlist of ``make synth-tile`` (24,489 cells, 8,180 flops,
``ALU_STAGES`` = 2) was taken through ``make place-tile`` at commit
087151a: floorplan, scan swap, power grid, global placement, scan
stitching, repair and detailed placement. The whole run took 42 s with
8 threads.

2 Floorplan
===========

The floorplan script sizes the core from the netlist's cell area counted as
scan flops plus 400 um2 for port buffers, hold buffers, taps and the clock
tree. The report lines are given below.

.. code-block:: text

   flops                  8180
   cell_area_um2          4396.2
   allowance_um2          400.0
   core_um                166.860 x 55.620
   die_um                 170.100 x 56.700
   planned_utilization_pct 51.68
   north_pins_per_um      13.34

The 1,911 north pins run from x = 13.4 um to 156.6 um. The 24 scan chains
hold 340 or 341 flops each, one chain to a vertical stripe of the core.

3 Timing
========

Placed timing at SS meets with 54.8 ps of slack and no negative endpoint.
The worst paths are given below, from the flow's path summary.

.. code-block:: text

    slack_ps levels cell_ps wire_ps dist_um  from                              to
        54.8     13   705.0    35.1    21.3  g_alu[1].u_alu.u_instruction.word g_alu[1].u_alu.operand_b
        56.1      2    81.2     0.8    45.8  u_output.out_regs                 out_regs
        66.9     20   672.7    22.3    69.8  g_alu[2].u_alu.operand_a          g_alu[2].u_alu.execute_pred
        73.0     12   664.4    41.4    57.2  u_packet_access.access_write      g_alu[1].u_alu.operand_a

The worst path runs from the instruction word through operand-B selection
into the operand rank. It is cell delay with a high-fanout decode net
(rebuffered three times), not wire. The execute rank (operand A to the
predicate result) follows at 66.9 ps. The output rank to the ``out_`` pins
leaves 56 ps against the 700 ps output budget, over up to 46 um of wire.

4 Congestion and power grid
===========================

Global routing after placement used 27.9% of the resources with no overflow;
the densest spot reached 109% near (102, 48) um, below the pin strip. The
static drop with the planned 2.5 W/mm2 (24.1 mW at one activity on every
net) and a trial clock tree was 1.421 mV on VDD and 1.401 mV on VSS, 0.226%
of 0.63 V against the tile's 0.3% share. The figure is an estimate: its
activity is uniform, and the tree was built in the same session and thrown
away.

5 Open
======

No clock tree, hold repair or routing was run. Placement used 154 of the
400 um2 allowance, so hold buffers in shift mode may take utilization past
52%.
