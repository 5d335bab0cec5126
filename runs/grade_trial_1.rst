.. ======================================================================
.. grade_trial_1.rst: both levels built at 833 ps with SLVT on repair
.. ======================================================================

==========================================================
Runs tile-grade-1 and top-grade-1: Both Levels at 833 ps
==========================================================

1 Runs
======

The first means of the plan (specification, section 7.5) was tried first:
the same RTL, synthesized at 833 ps against RVT and LVT as before, and laid
out with SLVT offered to timing repair beside RVT and LVT, so that repair
swaps cells on failing paths only. Nothing else changed: the tile's
outline, utilization, floorplan, clock tree settings and margins, and the
top's floorplan of release 1.2 (die 737.154 x 179.28 um, spine 51.30 um).
The tile's port budgets were the new arrival times (specification,
section 7.2), which at 833 ps give 470 ps of input delay and 583 ps of
output delay.

- tile-grade-1: ``make route-tile views-tile`` (8 threads), 1 min 36 s,
  from synthesis to the views. A first copy of it in a scratch build
  folder gave the same figures.
- top-grade-1: ``make final-array gds-array`` (6 threads, as the recorded
  top runs), 7 min 44 s, from synthesis to the merged GDS.

Both closed at the first attempt, so neither the second means (sizing and
placement of the paths) nor the third (a parallel-prefix adder) nor any RTL
change was needed. The execute rank stays one cycle and the tile's latency
8 cycles.

2 Synthesis
===========

=================== ============================ ============================
Figure              Tile                          Top
=================== ============================ ============================
Cells               24,549 (release 1.2: 24,510)  6,005 with 8 tile instances
Registers           8,180                         2,348
Area                3,808.1 um2 (3,804.2)         949.3 um2 (946.3)
Estimate            833 ps met with 5 ps to       833 ps met with 10 ps to
                    spare (FLOW-040)              spare (FLOW-040)
SLVT                0                             0
=================== ============================ ============================

The tile's synthesis report gives -103.8 ps on the ``out_`` ports: its
estimate has no port buffer, and the layout puts a BUFx12f at each
``out_`` pin (specification, section 7.6).

3 Layout, flow's own timing at SS and FF
========================================

Slack in ps, in the flow's mode (``scan_en`` free, so shift paths are
timed too), at SS for setup and at FF for hold; placement with ideal
clocks, later stages with the built tree.

================== ============== ============== ============== ==============
Stage              Tile setup     Tile hold      Top setup      Top hold
================== ============== ============== ============== ==============
placement          +32.6          \-             \-             \-
clock tree         +20.0          +5.6           +13.1          +12.0
global route       +13.5          +6.1           +17.4          +20.0
routed, repaired   +26.4          +6.4           +38.4          \-
================== ============== ============== ============== ==============

Global routing ended with no overflow at either level (final congestion
report: 0 on every layer); the tightest area read 113% (tile) and 118%
(top, the lower pin strip, as in release 1.2) of what detailed routing can
fill. Detailed routing left 0 violations at both levels.

Utilization: the tile's cells and taps fill 47% of its core after
placement and 52% after routing (5,339 um2), as in release 1.2 (5,312 um2,
52%). The top's area is 89,112 um2 with the tiles (70%; release 1.2
89,247 um2).

4 Thresholds and hold
=====================

``make targets`` on the routed layouts (fillers and decaps apart):

============================ ====================== ======================
Figure                       Tile                   Top
============================ ====================== ======================
SLVT                         1,763 of 33,173 cells  1,090 of 22,003 cells
                             (5.31%)                (4.95%)
LVT                          2,807 (8.46%; release  489 (2.22%; release
                             1.2: 3,900, 12.00%)    1.2: 1,873, 7.83%)
Hold buffers                 4,734 (release 1.2:    4,341 (release 1.2:
                             4,354)                 5,510)
============================ ====================== ======================

The counts are ``make targets``'s, on the routed DEFs of both releases
(its functions read release 1.2's DEFs by hand). The tile's SLVT cells lie
on the paths that timing repair mended: 1,133 synthesized gates swapped
in place, 354 repair buffers, and 268 scan flops, 224 of them in the
output rank (``out_regs`` and ``out_window``), whose clock-to-output sets
the ``out_`` arrival. At the top, design repair took SLVT buffers where it
buffered for slew and wire length (504 and 136 cells of the 1,090), and
timing repair the rest; restricting design repair to RVT and LVT was not
tried. Both levels stay far under the 25% bar. The tile's hold buffers grew
by 380 (9%), within its rows: its utilization did not move.

5 Timing of the tile's classes
==============================

``make tile-port-slack`` on tile-grade-1 at both grades:

.. code-block:: text

   Tile 6_final at SS, clk period 833 ps, extracted wires; slack and time in ps
   class               slack     time  worst endpoint
   register to reg      53.0        -  g_alu[1].u_alu.execute_pred[5]$_DFF_P_/D
   in_ to register      71.3    261.7  u_packet_access.operand_regs[576]$_DFF_P_/D
   cfg_ to register     49.9    283.1  u_packet_access.u_instruction.word[65]$_SDFF_PP0_/D
   rst_n to register     56.9    276.1  u_packet_access.u_instruction.word[42]$_SDFF_PP0_/D
   register to out_     25.7    194.3  out_regs[411]
   PASS

   Tile 6_final at SS, clk period 941 ps, extracted wires; slack and time in ps
   register to reg     161.0        -  g_alu[1].u_alu.execute_pred[5]$_DFF_P_/D
   in_ to register     179.3    261.7  u_packet_access.operand_regs[576]$_DFF_P_/D
   cfg_ to register    157.9    283.1  u_packet_access.u_instruction.word[65]$_SDFF_PP0_/D
   rst_n to register    164.9    276.1  u_packet_access.u_instruction.word[42]$_SDFF_PP0_/D
   register to out_     25.7    194.3  out_regs[411]
   PASS

The ``out_`` class reads the same at both grades, as the arrival budget
intends, and every input class's time from the pin is the same at both.
The inside of the tile went from -59.3 ps (release 1.2's layout at
833 ps, run grade-budget-1) to +53.0 ps.

6 Decision
==========

Both levels met 833 ps with margin at global route and after routing, with
no overflow and no routing violation, so the layouts went to sign-off at
both grades (run grade-signoff-1).
