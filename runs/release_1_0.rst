.. ======================================================================
.. release_1_0.rst: release 1.0 built and signed from a clean checkout
.. ======================================================================

===========================================
Run release-1.0: Release from a Clean Clone
===========================================

1 Run
=====

Release 1.0 is commit a6fd8e9. It adds to the signed-off layout of runs
tile-pin-band-1 and top-route-5 the outcomes of coincident requests in the
interface specification (section 6.6) with their testbench checks, the
testbenches' directed programs and stimulus as data in ``tests/cases``,
and ``make release``. The RTL, constraints and layout scripts are those of
the signed-off runs.

``make release THREADS=8`` ran on a fresh clone of a6fd8e9, with an empty
build folder and an empty home. It synthesized and laid out both levels
from the RTL, ran both sign-offs with ``--release``, under which nothing may
be open, ran every own check, and gathered the views in ``build/handoff``.
It took 1 h 13 min 49 s, with 12.8 GB in its largest process.

The rebuilt tile and top DEFs are byte-identical to those of runs
tile-pin-band-1 and top-route-5, so every layout figure of the README's
targets table is also this run's. Both sign-offs' record checks found each
figure equal to ``runs/signoff.csv``.

2 Results
=========

The sign-off verdicts and main items of the run are given below, as the
reports print them.

.. code-block:: text

   SIGNOFF PASS bpf_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS bpf_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   bpf_tile  slack     0.041034 ns (at least 0), u_output.out_regs[187]$_DFF_P_/QN to out_regs[187]
   bpf_tile  ir        0.23814 % (at most 0.3), 1.67 mV at hop_out826 (80.298, 55.35)
   bpf_tile  ir        0.24214 % (at most 0.3), 1.69 mV at hop_out212 (33.966, 55.08)
   bpf_tile  mutants   100 % (at least 85), 30 of 30 caught; 100 % (at least 70), 20 of 20 caught
   bpf_array slack     0.095637 ns (at least 0), in_valid to u_cfg_distribute.g_rank[0].strobe[23]$_SDFF_PP0_/D
   bpf_array ir        1.8149 % (at most 2.1), 12.7 mV at g_tile[5].u_tile (498.177, 168.096)
   bpf_array ir        1.8239 % (at most 2.1), 12.8 mV at g_tile[4].u_tile (687.825, 168.48)
   bpf_array routing   0 of 31395 signal nets open ; 0 violations ; 0 shorts
   bpf_array lvs       0 of 1063 ports lack their label on their pin ; 0 shorts ; 0 of 31397 nets open
   bpf_array mutants   100 % (at least 85), 30 of 30 caught; 95 % (at least 70), 19 of 20 caught
   bpf_array coverage  100 %, 441 of 441 lines; 100 %, 141 of 141 branches

The own checks that followed printed the lines below.

.. code-block:: text

   xcheck: BENCH PASS
   scan shift: all 24 chains passed
   scan shift: all 201 chains passed
   worst setup     48.7 ps  (flat, func at SS)
   worst hold       7.9 ps  (flat, func at FF)
   spread                      23.0
   targets: all passed

The views handed over are those of section 7 of the integration notes:
13 files a level, 904 MB in all.

An earlier ``make release`` on a fresh clone of c5cac2b, which differs from
a6fd8e9 only in testbench checks and documents, passed every step in the
same way (1 h 15 min 51 s).

3 Unchecked
===========

DRC is judged on a sample of windows. The release run drew 36 of the
tile's 108 windows and 328 of the top's 1,638. 34,696 markers in the tile
and 619,963 in the top lie in rules that stock blocks also break, which
sign-off does not judge.

Further draws on the release databases, each a DRC run of sign-off alone
with another seed, are given in the table below. Every draw passed. The
overlap between draws was not measured, so the share of windows run is
not known.

======== ============ ================ ==============================
Level    Seeds        Windows a draw   Markers in unjudged rules
======== ============ ================ ==============================
Tile     1 to 7       36 of 108        33,346 to 35,393
Top      1 to 4       328 of 1,638     608,547 to 625,673
======== ============ ================ ==============================

Crosstalk is not analysed. One control mutant of the top survives
(survivor 103, a tile's valid reset), which the bar allows.
