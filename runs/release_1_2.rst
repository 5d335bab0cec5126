.. ======================================================================
.. release_1_2.rst: release 1.2 built and signed from a clean checkout
.. ======================================================================

===========================================
Run release-1.2: Release from a Clean Clone
===========================================

1 Run
=====

Release 1.2 is commit 8aaf696. It rebuilds the top of release 1.1 on a die
of 737.154 x 179.28 um (132,157 um2) with the spine sized from the measured
worst cut (runs spine-cut-1 and spine-trial-1 to -3), from RTL that holds
release 1.1's fix; the tile is release 1.0's.

``make release THREADS=8`` ran on a fresh clone of 8aaf696, with an empty
build folder and an empty home, and took 1 h 1 min 34 s. It synthesized and laid
out the tile from the RTL, and ``make identity-tile`` found its 16 hashed
files equal to release 1.0's. It signed off the tile, built the top and
signed it off, both under the release bars (``signoff run --release``,
nothing open), ran the own checks, and ``make handoff`` gathered the
views after checking the tile's identity again. During its first 11
minutes a continuous-integration run of commit 7ff44e6 (``.ci/run``,
10 min 22 s, every check passed) shared the machine.

The top's final DEF and netlist are byte-identical to those of run
top-area-1, so that run's layout figures are also this run's, and the top's
record check compared this run's figures with ``runs/signoff.csv``, which
run top-area-1 wrote.

2 Results
=========

The sign-off verdicts and main items of the run are given below, as the
reports print them.

.. code-block:: text

   check_identity: PASS, 16 files match (bpf_tile)
   SIGNOFF PASS bpf_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS bpf_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   bpf_tile  slack     output_setup/func/SS 0.041034 ns (at least 0), u_output.out_regs[187]$_DFF_P_/QN to out_regs[187]
   bpf_tile  slack     hold/func/FF 0.007704 ns (at least 0), u_output.out_regs[27]$_DFF_P_/QN to u_output.out_regs[37]$_DFF_P_/SI
   bpf_tile  ir        drop/VDD 0.23814 % (at most 0.3); drop/VSS 0.24214 % (at most 0.3)
   bpf_tile  mutants   30 of 30 caught; 20 of 20 caught
   bpf_tile  record    16 of 16 items passed
   bpf_array goals     die_area_um2 1.3216e+05 (at most 1.42e+05); bench_latency_cycles 67 (at most 83); bench_packets_per_cycle 1 (at least 1)
   bpf_array slack     setup/func/SS 0.059894 ns (at least 0), u_counters.g_counter[2].value[0]$_SDFF_PP0_/QN to u_counters.g_counter[2].value[63]$_SDFF_PP0_/D
   bpf_array slack     hold/func/FF 0.016754 ns (at least 0), u_egress.out_window[4]$_DFF_P_/QN to u_egress.out_window[21]$_DFF_P_/SI
   bpf_array ir        drop/VDD 1.7766 % (at most 2.1), 12.4 mV at g_tile[3].u_tile; drop/VSS 1.7433 % (at most 2.1), 12.2 mV at g_tile[6].u_tile
   bpf_array routing   0 of 32667 signal nets open; 0 violations; 0 shorts
   bpf_array lvs       0 of 1063 ports lack their label on their pin; 0 shorts; 0 of 32669 nets open
   bpf_array drc       ran 258 rules on 267 of the die's 1332 windows; 533696 markers in 15 rules that stock blocks break too, not judged
   bpf_array mutants   30 of 30 caught; 19 of 20 caught (survivor 103)
   bpf_array coverage  441 of 441 lines; 141 of 141 branches
   bpf_array levels    build/signoff/bpf_tile/report.json says PASS
   bpf_array record    17 of 17 items passed

The own checks that followed printed the lines below.

.. code-block:: text

   xcheck: BENCH PASS
   scan shift: all 24 chains passed                    (make scan-tile)
   scan shift: all 201 chains passed                   (make scan-array; 441 clk and 289 pclk cycles)
   flat func SS: worst setup 48.7 ps (inside tile 1), worst hold 27.1 ps; every hop's setup at least 257.6 ps   PASS
   flat func FF: worst setup 261.2 ps, worst hold 7.9 ps (inside tile 2)                                           PASS
   flat shift SS and FF                                                                                              PASS, PASS
   clk arrival at the tiles 391.6 to 417.2 ps, spread 25.6 ps   (make tile-clock)
   top_channel_um 2.00 (at most 12); top_scan_chain_flops 270 (at most 400); top_clock_skew_ps 124.30 and
   top_clock_insertion_ps 615.50 (figures); ir_drop_combined 2.52% VDD and 2.48% VSS (at most 3); targets: all passed
   check_identity: PASS, 16 files match (bpf_tile)     (make handoff, before the tile's views are copied)

``make handoff`` then wrote every view of section 2 of the README into
``build/handoff/bpf_tile`` and ``build/handoff/bpf_array``: both GDS, LEF,
Liberty and SPEF at SS, TT and FF, netlists, SDC for both modes, scan
chains, the tile's pin order and the top's bump feed points.

3 Another DRC draw
==================

After the run, ``signoff run signoff/bpf_array.toml --only drc --seed 2``
on the release's database drew another 267 of the top's 1,332 windows and
passed (30 min 27 s, 8 threads; 534,916 markers in the 15 rules that stock
blocks break too, not judged). How far its windows overlap the default
draw's was not measured.
