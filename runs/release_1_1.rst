.. ======================================================================
.. release_1_1.rst: release 1.1 built and signed from a clean checkout
.. ======================================================================

===========================================
Run release-1.1: Release from a Clean Clone
===========================================

1 Run
=====

Release 1.1 is commit 3c1708d. It adds to release 1.0 the functional ECO of
run eco-1, which makes a ``COUNT_LO`` read that meets the fall of ``rst_n``
return the count. The frozen RTL, bench, layout scripts and base
configurations are release 1.0's.

``make release THREADS=8`` ran on a fresh clone of 3c1708d, with an empty
build folder and an empty home, and took 1 h 16 min 28 s. It synthesized
and laid out the tile and top of release 1.0 from the RTL, and
``make identity-base`` found all 21 hashed files equal to release 1.0's.
It then applied the patch to a copy of the sources, synthesized that copy,
ran the ECO stage on the final top, and signed off the tile on its own
configuration and the top on the ECO's, both under the release bars. The
own checks followed, and ``make handoff`` gathered the views, after
``make identity-tile`` had found the tile's 16 files equal to release 1.0's.

The ECO's DEF is byte-identical to that of run eco-1, and the top's record
check found every figure equal to ``runs/signoff.csv``, which run eco-1
wrote.

2 Results
=========

The sign-off verdicts and main items of the run are given below, as the
reports print them.

.. code-block:: text

   check_identity: PASS, 21 files match (bpf_tile bpf_array)
   SIGNOFF PASS bpf_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS bpf_array: 31 passed; not applicable: antenna, rebuilt, faults

   bpf_tile  slack     0.041034 ns (at least 0), u_output.out_regs[187]$_DFF_P_/QN to out_regs[187]
   bpf_tile  ir        0.23814 % (at most 0.3); 0.24214 % (at most 0.3)
   bpf_tile  mutants   30 of 30 caught; 20 of 20 caught
   bpf_array frozen    ports, pins, pin_order, outline, placement, clock_tree: 0 changes
   bpf_array goals     cells_removed 0 (at most 0); cells_moved 0 (at most 0); cells_added 2 (at most 10); nets_rerouted 7 (at most 15)
   bpf_array slack     0.096643 ns (at least 0), in_valid to u_cfg_distribute.g_rank[0].strobe[23]$_SDFF_PP0_/D
   bpf_array ir        1.8149 % (at most 2.1); 1.8239 % (at most 2.1)
   bpf_array routing   0 of 31397 signal nets open ; 0 violations ; 0 shorts
   bpf_array lvs       0 of 1063 ports lack their label on their pin ; 0 shorts ; 0 of 31399 nets open
   bpf_array mutants   30 of 30 caught; 19 of 20 caught (survivor 103)
   bpf_array coverage  441 of 441 lines; 141 of 141 branches
   bpf_array record    17 of 17 items passed

The own checks that followed printed the lines below.

.. code-block:: text

   xcheck-eco: BENCH PASS
   scan shift: all 24 chains passed
   scan shift: all 201 chains passed
   worst setup     48.7 ps  (flat, func at SS)
   worst hold       7.9 ps  (flat, func at FF)
   spread                      23.0
   ir_drop_combined_VDD_pct           2.57  <= 3         PASS
   ir_drop_combined_VSS_pct           2.58  <= 3         PASS
   targets: all passed
   check_identity: PASS, 16 files match (bpf_tile)

3 Not checked
=============

DRC ran on sign-off's sample of windows, 328 of the top's 1,638 and 36 of
the tile's 108. Two further draws on this run's ECO top
(``signoff run signoff/bpf_array_eco.toml --only drc --seed N``, seeds 2
and 3, 47 min each) passed, each on 328 windows. The overlap between draws
was not measured, and windows that no draw took were not run. The largest
process's memory was not measured in this run.
