.. ======================================================================
.. scan_verilator_1.rst: tile scan shift in Verilator
.. ======================================================================

==============================================
Run scan-verilator-1: Tile Scan Shift Failure
==============================================

1 Symptom
=========

The tile's scan shift bench (``tb/scan/scan_shift_tb.sv``) on the final
tile netlist passes all 24 chains in the event simulator, and fails chain 0
when it is built with Verilator 5.046. Built again on the netlist of run
tile-pin-band-1 (334 s at four threads), it failed chain 0 with 48 of 102
bits wrong from edge 339, and passed the other 23 chains.

2 Cause
=======

Verilator shifts chain 0 as a chain of 336 flops, where it has 340. With
the chain's length set to 336 in a copy of the bench's chain table, all 24
chains pass in Verilator. A dump of every flop after every edge in both
simulators shows exactly four steps that lose a bit, each on every edge,
and in each the first flop is an ungated valid flop that drives a clock
gate's enable. The seven such flops of the tile all lie on chain 0.

========== ============================= ============================= ==============================
Position   Flop                          Enable that it drives         Next flop
========== ============================= ============================= ==============================
304 to 305 ``u_packet_access``           ``u_address_gate``            ``access_window[1]``
           ``.operand_valid``
329 to 330 ``u_packet_access``           ``u_access_gate``             ``g_alu[2]``
           ``.address_valid``                                          ``.operand_window[16]``
336 to 337 ``g_alu[1].operand_valid``    ``g_alu[1].u_execute_gate``   ``operand_pred[0]``
338 to 339 ``g_alu[1].execute_valid``    ``g_alu[2].u_operand_gate``   ``operand_pred[1]``
========== ============================= ============================= ==============================

Because such a flop feeds a gate's enable, Verilator evaluates it with the
logic that computes clocks, ahead of the other flops of the same edge, and
the kit's flop model writes its output at once. The next flop in the chain
then takes the new value. The event simulator evaluates the cells in event
order and shifts through every flop, as the hardware does. ``out_valid``,
which drives no enable, shifts correctly, and the tile's hold at FF is
+7.7 ps in its sign-off. The fault is the simulator's, not the netlist's or
the bench's.

3 Smallest case
===============

Two of the kit's scan flops, with the first driving the enable of a clock
gate in front of the second, show the fault
(``tests/cases/simulator``). ``make gate-enable-case`` runs the case in both
simulators and fails while either fails. It printed:

.. code-block:: text

   event simulator   CASE PASS 31 bits (exit 0)
   Verilator         CASE FAIL 16 of 31 bits wrong, first at edge 1 (exit 0)
   gate-enable-case: 1 of 2 simulators failed

The case passes in both with a plain flop model that updates on the clock
edge, and in Verilator when ``scan_en`` is tied off, because the gate then
no longer depends on the flop. With such a plain model of the kit's scan
flop in a copy of the cell library, Verilator passed all 24 tile chains.

4 Not checked
=============

Other Verilator versions were not tried. The project's scan checks keep
running in the event simulator, and the kit's models were not changed.
