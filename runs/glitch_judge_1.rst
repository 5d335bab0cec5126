.. ======================================================================
.. glitch_judge_1.rst: glitch nets judged with their holding drivers
.. ======================================================================

==========================================================
Run glitch-judge-1: Glitch Nets with Their Holding Drivers
==========================================================

1 Run
=====

``make glitch`` read release 1.4's coupled extractions and routed netlists
(build of abc7a9d) and took 4 min 53 s with two simulations at a time;
two earlier runs gave the same figures. The screen found 4 tile nets and
55 top nets over 0.234 (71 by class, 16 of them both ``scan_en`` and
enable), as in run release-1.4. Each was then simulated with its extracted
coupled RC, its holding driver and receivers as whole cells at SS, and
its aggressors' FF edges (specification, section 7.10).

2 Results
=========

The screen and the judgement are given in the table below.

========= ============= ============= ===============================
Level     Over screen   Fail judged   Worst
========= ============= ============= ===============================
bpf_tile  4             0             ``_08200_`` 90.2 of 147 mV
bpf_array 55            3             ``net31374`` 271.6 of 248 mV
========= ============= ============= ===============================

.. code-block:: text

   clknet_9_0__f_clk  clock          BUFx12f_ASAP7_75t_R  rise 231.9/259  fall 253.8/248  FAIL
   net31374           scan_en+enable BUFx3_ASAP7_75t_R    rise 223.3/259  fall 271.6/248  FAIL
   net34702           scan_en        BUFx3_ASAP7_75t_R    rise 179.2/218  fall 246.6/242  FAIL
   FAIL: 3 of 55 nets over the screen glitch past their receiver's margin

All three fail held high, where the p-channel hold is weakest at SS. The
closest net that passes is ``scan_en_net_2_16`` at 233.7 of 248 mV. The
mends that passed are given in the table below, in mV.

==================== =================== ========================= ===========================
Net                  Stronger driver     Worst aggressor grounded  Mend
==================== =================== ========================= ===========================
clknet_9_0__f_clk    BUFx16f 246.6,      ``net29360``: 194.5       shield or space the trunk
                     BUFx24 237.6                                  beside ``net29360``
net31374             BUFx4 244.4,        ``net34988``: 235.6       BUFx5 or BUFx6f
                     BUFx5 226.3,
                     BUFx6f 212.7
net34702             BUFx4 206.4         ``net29956``: 192.2       BUFx4
==================== =================== ========================= ===========================

The trunk's far receivers sit behind its wire resistance, so a larger
driver helps it little. The first passing driver of each net comes from
``make glitch`` itself (its ``--mend`` search); the larger sizes and the
grounded aggressors were hand runs of the same decks.

3 Checked and unchecked
=======================

The judgement failed on a SPEF copy with ``_08200_``'s couplings tripled
(224.8 of 147 mV), on halved margins (90.2 of 74 mV), on a missing margin
file, slew table or screen table, and on unparsed lines in the slew table
and the SPEF. A run with every part at FF, tried by hand on six nets, gave
a smaller glitch as a share of VDD on each (``clknet_9_0__f_clk`` 40.3% to
32.7%). Margins at FF were not measured. Receivers larger than x1 take the
x1 cell's margin, and ``AND2x2`` B, ``OA21x2`` A1 and ``AO32x1`` B2, which
the margin table lacks, take its smallest margins (147 and 227 mV). All
aggressors switch together at their drivers' edges, without their wire
delay or timing windows, which errs on the pessimistic side. At the top
576 drivers have no parasitics, and their nets cannot be aggressors.
