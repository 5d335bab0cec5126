.. ======================================================================
.. synthesis.rst: first full-size syntheses and the ALU_STAGES choice
.. ======================================================================

=======================================
Packet-Filter Stage Array: Synthesis
=======================================

1 ALU_STAGES trial
==================

The tile was synthesized at full size with ``ALU_STAGES`` at 1, 2 and 3,
each from a copy of the package with only that value changed, by the
commands below. Synthesis used the ASAP7 SS libraries in RVT and LVT, the
register policy that keeps every RTL register, and the tile's SDC in its
functional timing (``tools/README.rst`` gives the settings).

.. code-block:: sh

   make synth-trial ALU_STAGES=1
   make synth-trial ALU_STAGES=2
   make synth-trial ALU_STAGES=3

The counts are given in the table below, from ``synth_summary.txt`` of each
run. Cells count every library cell, and buffers and ties are also shown
apart. The slack is synthesis's own estimate of the layout, which already
spends a 5% late derate beyond the SDC's on paths between registers.

============= ======== ========= ====== ========== ======= ======= ========= ====== ===========
ALU_STAGES    Cells    Buffers   Ties   Inverters  Flops   Gates   Area um2  SLVT   Slack ps
============= ======== ========= ====== ========== ======= ======= ========= ====== ===========
1             17,234   24        1      5,340      6,042   8       2,719.1   0%     8
2             24,489   24        1      7,634      8,180   11      3,799.9   0%     7
3             31,924   30        1      10,053     10,318  14      4,895.5   0%     1
============= ======== ========= ====== ========== ======= ======= ========= ====== ===========

``ALU_STAGES`` stays at 2. Its tile has 24,489 cells, 2,511 below the
27,000 of the estimate, while 3 stages give 4,924 above it and 1 stage
9,766 below. Each ALU stage adds about 7,300 cells and 2,140 flops. At 2
the tile is close to the plan's 25,000 cells and 8,000 flops. Because
the scan flops have only a QN output, 6,654 of its 7,634 inverters read a
flip-flop. No SLVT cell was needed at any setting.

2 Tile and array
================

The flow's netlists were made by ``make synth-tile`` and
``make synth-array`` on the same RTL. The tile's result equals the trial
at 2. The array was synthesized with the eight tiles as black boxes, and
its own logic is given in the table below.

============================= =========
Figure                        Array top
============================= =========
Cells (tiles not counted)     5,989
Buffers                       201
Ties                          1
Flops                         2,348
Clock gates                   17
Area um2                      944.4
Slack by the estimate         11 ps
============================= =========

The 201 buffers carry the single tie cell to the 201 scan outputs, which
the RTL ties low until the chains are stitched. With eight tiles the
array holds about 202,000 cells at synthesis, against the plan's 205,000.

No register was merged with an equal one at either level. In the tile 14
instruction bits that nothing reads were removed (bits 26:21 of each ALU
stage's word and bits 4:3 of the packet-access word), and in the array
none.

3 Timing
========

In both levels the latest path meets the clock by the estimate. In the
tile it is the execute rank of an ALU stage, as the plan expects: from the
operand register through the 64-bit compare into the predicate result.

.. code-block:: text

   Path from g_alu[2].u_alu.operand_a[4]$_DFF_P_/QN to g_alu[2].u_alu.execute_pred[7]$_DFF_P_/D:
     starts at 4.395, arrives at 837.047, is needed at 844.542, slack 7.495
     117.344  DFFHQNx1_ASAP7_75t_R (g_alu[2].u_alu.operand_a[4]$_DFF_P_)
     521.915  FAx1_ASAP7_75t_L (_24964_)
     715.752  FAx1_ASAP7_75t_L (_24971_)
     837.047  OAI21x1_ASAP7_75t_L (_25116_)

In the array top the latest path is the carry of a 64-bit verdict counter,
met with 11 ps.

4 Equivalence
=============

``make equiv-tile`` proved the tile netlist equal to the RTL with
``scan_en`` at 0 and the scan outputs removed, in 7 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The same job with one XOR2 of the netlist changed to an XNOR2 ended
NOT-EQUIVALENT (exit 1). A job with ``registers: paired`` ended without an
answer (exit 2, unmatched registers at ``out_handle``), so the check pairs
registers freely.

5 Not checked
=============

The slack is an estimate before placement, with ideal clocks and without
scan flops. The array's paths into and out of the tiles are not timed
until the tile has a timing view. The array netlist has no equivalence
check yet.
