.. ======================================================================
.. release_1_3.rst: release 1.3 built and signed off at both grades
.. ======================================================================

=======================================================
Run release-1.3: Release from a Clean Clone, Two Grades
=======================================================

1 Run
=====

Release 1.3 is commit d41a6bd. It closes release 1.2's design at 833 ps as
the ``g1200`` grade and signs the same layout off at 941 ps as the
``g1062`` grade (runs grade-budget-1, tile-grade-1, top-grade-1 and
grade-signoff-1).

``make release THREADS=14`` ran on a fresh clone of d41a6bd, with an empty
build folder and an empty home, and took 1 h 34 min 58 s (5,698 s). It
synthesized and laid out the tile and the top from the RTL, signed each
level off at both grades under the release bars (``signoff run -D
grade=GRADE --release``, nothing open), the tile's run of a grade before
the top's, ran the own checks at both grades, and ``make handoff``
gathered the views. During its first 19 minutes a continuous-integration
run of the same commit (``.ci/run``, 19 min 28 s, every check passed)
shared the machine.

The tile's and the top's final DEF and netlist are byte-identical to those
of runs tile-grade-1 and top-grade-1, so those runs' layout figures are
also this run's, and each record check compared this run's figures with
``runs/signoff.csv``, which run grade-signoff-1 wrote.

2 Results
=========

The sign-off verdicts and main items of the run are given below, as the
reports print them.

.. code-block:: text

   SIGNOFF PASS bpf_tile-g1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS bpf_tile-g1062: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS bpf_array-g1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bpf_array-g1062: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   bpf_tile-g1200  slack  output_setup/func/SS 0.049498 ns, u_output.out_regs[118]$_DFF_P_/QN to out_regs[118]
   bpf_tile-g1200  slack  setup/func/SS 0.051201 ns, cfg_wdata[0] to u_packet_access.u_instruction.word[65]$_SDFF_PP0_/D
   bpf_tile-g1200  slack  hold/func/FF 0.006091 ns, u_output.out_regs[451]$_DFF_P_/QN to u_output.out_regs[381]$_DFF_P_/SI
   bpf_tile-g1200  ir     drop/VDD 0.26357 %, drop/VSS 0.269 % (at most 0.3)
   bpf_tile-g1062  slack  setup/func/SS 0.1592 ns (the out_ path reads 0.049498 ns, as at g1200)
   bpf_tile-g1062  ir     drop/VDD 0.23329 %, drop/VSS 0.23814 %
   bpf_tile-*      mutants 30 of 30 caught; 20 of 20 caught
   bpf_tile-*      record 16 of 16 items passed
   bpf_array-g1200 goals  period_ns 0.833 (at most 0.833); die_area_um2 1.3216e+05 (at most 1.42e+05)
   bpf_array-g1200 slack  setup/func/SS 0.034691 ns, in_window[241] to u_ingress.out_window[241]$_DFF_P_/D
   bpf_array-g1200 slack  hold/func/FF 0.01628 ns, u_row_crossing.out_window[244]$_DFF_P_/QN to u_row_crossing.out_window[254]$_DFF_P_/SI
   bpf_array-g1200 ir     drop/VDD 2.0137 %, 14.1 mV at g_tile[3].u_tile; drop/VSS 1.9756 %, 13.8 mV at g_tile[6].u_tile (at most 2.1)
   bpf_array-g1200 levels bpf_tile build/signoff/bpf_tile-g1200/report.json says PASS
   bpf_array-g1200 mutants 29 of 30 caught (survivor 28); 19 of 20 caught (survivor 103)
   bpf_array-g1062 slack  setup/func/SS 0.14269 ns; hold/func/FF 0.01628 ns
   bpf_array-g1062 ir     drop/VDD 1.7833 %, drop/VSS 1.7494 %
   bpf_array-g1062 levels bpf_tile build/signoff/bpf_tile-g1062/report.json says PASS
   bpf_array-g1062 mutants 30 of 30 caught; 19 of 20 caught (survivor 103)
   bpf_array-*     coverage 441 of 441 lines; 141 of 141 branches
   bpf_array-*     routing 0 of 30737 signal nets open; 0 violations; 0 shorts
   bpf_array-*     record 17 of 17 items passed

The own checks that followed printed the lines below.

.. code-block:: text

   xcheck: BENCH PASS
   scan shift: all 24 chains passed                    (make scan-tile)
   scan shift: all 201 chains passed                   (make scan-array)
   flat g1200 func SS: worst setup 33.2 ps, hold 19.8 ps        PASS
   flat g1200 func FF: worst setup 185.6 ps, hold 6.4 ps        PASS
   flat g1062 func SS: worst setup 136.9 ps, hold 19.8 ps       PASS
   flat g1062 func FF: worst setup 293.6 ps, hold 6.4 ps        PASS
   flat shift SS and FF at both grades                          PASS (4 runs)
   clk arrival at the tiles 383.4 to 409.4 ps, spread 26.0 ps   (make tile-clock)
   PASS: least margin 63.6 ps against 250.0 ps                  (make hop-delay-routed)
   tile classes at 833 and 941 ps: all positive                 (make tile-port-slack; PASS, PASS)
   tile_slvt_pct 5.31, top_slvt_pct 4.95 (at most 25); tile_lvt_pct 8.46, top_lvt_pct 2.22
   ir_drop_combined_g1200 2.85% VDD, 2.81% VSS; ir_drop_combined_g1062 2.52% VDD, 2.48% VSS (at most 3)
   targets: all passed

``make handoff`` then wrote every view into ``build/handoff/bpf_tile`` and
``build/handoff/bpf_array``: both GDS, LEF, netlists, Liberty and SPEF at
SS, TT and FF once, an SDC for each grade and mode (``LEVEL_GRADE_MODE.sdc``,
which sets ``SIGNOFF_MODE`` and ``CLK_PERIOD_PS`` first), scan chains, the
tile's pin order and the top's bump feed points.

3 A mutant that survived at 833 ps
==================================

The top's sign-off at ``g1200`` left one more mutant of the ``all`` draw
than at ``g1062``: mutant 28, bit 30 of the base register's value in tile
1's packet access stage (``rtl/packet_access_stage.sv``, line 44) stuck at
0. At 941 ps the array bench's ``test=program`` run catches it, as it did
in release 1.2; at 833 ps none of the bench's runs does. The runs are the
same but for the main clock's period against the APB's 10 ns (12.0
periods of 833 ps, 10.6 of 941 ps); how that period changes what the
program run drives was not traced. The bar
passed (29 of 30, at least 85%). The bench is locked, so the better test
is two more runs of the same test at other APB periods in both grades'
design descriptions (section 4).

4 After the release
===================

The ``g1200`` grade's program run now runs with the APB at 9.73 ns
(``+test=program +pclk_ps=9730``) in its design description, as the better
test for mutant 28; the bench itself is locked. A first try added two
program runs (commit dcb5eb3) and failed sign-off's design check in
continuous integration, which allows twelve runs (``bench/runs: 14 runs
(at most 12)``); the change of the existing run replaced it. The ``g1062``
grade's description is the release's. On the release's database:

.. code-block:: text

   signoff run signoff/bpf_array.toml -D grade=g1200 --only design,bench,coverage,mutants -j 14    7 min 3 s
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (survivor 103)
   28,all,caught,"test=program,pclk_ps=9730,period_ns=0.833","rtl/packet_access_stage.sv:44: bit 30 of ..."
    5,all,caught,"test=program,pclk_ps=9730,period_ns=0.833","rtl/alu_execute.sv:60: ..."
   13,all,caught,"test=program,pclk_ps=9730,period_ns=0.833","rtl/register_writeback.sv:15: ..."

The draw is the same (mutant 28 is the same change), and the two mutants
that the program run caught in the release are still caught by it. No
whole sign-off was run on this commit; its bench, coverage and mutant
checks at ``g1200`` run in continuous integration.

Another DRC draw: ``signoff run signoff/bpf_tile.toml -D grade=g1200
--only drc --seed 2 -j 4`` on the release's tile drew another 36 of its 108
windows and passed (10 min 10 s; 36,433 markers in the 9 rules that stock
blocks break too, not judged). A draw of the top with seed 2 was started
beside it and stopped by hand after a few minutes, to give the machine to
the mutant run; it gave no result, and no second draw of the top was run.
How far the tile's two draws overlap was not measured.

