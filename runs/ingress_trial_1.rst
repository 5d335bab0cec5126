.. ======================================================================
.. ingress_trial_1.rst: ingress inputs moved to the spine's edge
.. ======================================================================

==========================================================
Run ingress-trial-1: Ingress Inputs at the Spine's Edge
==========================================================

1 Run
=====

The top flow was run with ``make final-array`` at 4 threads on a copy of
run scan-links-1's tile and top builds (commit c8d232f with the change);
no tile stage ran. Each layout was signed off with ``--only
slack,electrical`` at ``g1200`` and read under the crosstalk bound on
sign-off's extraction (x1, x2, x2t, x0 at both grades, and the check of
record, each coupling at its factor). Four trials were made; trial-2 was
judged at global route and trial-3 at sign-off without the bound. The top
stages took 12 to 15 min, sign-off 5 to 7 min. The kept change (trial-4)
is ``runs/ingress_trial_4.diff`` against commit c8d232f; the flow takes
it from run top-trial-2 on.

2 Cause
=======

On scan-links-1's layout the 289 ingress pins sat on the left edge beside
tile 0, from the core's bottom to the spine. Their wires reached the
``u_ingress`` registers at the spine's bottom over tile 0, 2,784 um of
them (mostly M6 and M7), 85.7 um from pin to register on average. The
first cell was a BUFx2 or HB1xp67 placed by the repairs 36.6 um from the
pin on average. With every coupling doubled and the tiles' metal counted,
77 inputs missed setup (worst ``in_window[218]``, -24.8 ps); with couplings
removed, hold read +6.0 ps, and with each coupling at its factor 26 inputs
missed hold at FF (-6.9 ps).

3 Fix
=====

The ingress pins share the spine's left edge with the APB, clock, reset
and scan pins: ingress in its lower part, the others above, a strip clear
of each tile. The floorplan stops when an ingress pin lies beside a tile;
on the old placement it stops with ``ingress pin in_window[255] at y 2.22
um lies beside a tile``. A BUFx8 buffer is placed beside every ingress
pin and kept from the repairs, with the pin's net, so that no hold cell
drives the wire. After each hold repair the chain of hold cells behind
the buffer is moved onto its register and legalized there.

The trials differed as given in the table below.

======== ============================================== ============
Trial    Change                                         Judged at
======== ============================================== ============
1        ingress in the lower spine edge, BUFx4         bound
2        ingress over the whole edge between the        global route
         other pins, which keep their tracks
3        ingress in the lower edge between the other    sign-off
         pins, which keep their tracks
4        trial-1 with BUFx8                             bound
======== ============================================== ============

With BUFx4 the wire from the buffer to the hold cells (70 um, two thirds
of its C coupling) took 28.1 ps more with couplings doubled on
``in_window[249]``, 14.5 ps of it in the pin's wire and the buffer and 11.4
ps in the first hold cell's slower input edge; the clock's reference and
capture took 9.9 ps more. Trial-2 kept the registers by tile 0's pins and
lengthened the wires (the inputs about 26 ps worse than trial-1 at a
doubling). Trial-3 read +4.1 ps at sign-off.

4 Results
=========

The figures of scan-links-1 and trial-4 are given in the table below, at
``g1200`` unless marked. Ingress figures are over every ``in_*`` input.

================================================ ============== ==============
Figure                                           scan-links-1   trial-4
================================================ ============== ==============
Flow, after ECO, setup / hold (ps)               +14.91/+18.39  -1.29/+13.01
Sign-off setup / hold (ps)                       +24.0/+18.2    +17.3/+7.4
Ingress setup, x2t (ends under 0)                -24.8 (77)     +8.6 (0)
Ingress hold, x0                                 +6.0           +8.3
Ingress setup, x2t, g1062                        +83.2          +116.6
Ingress setup at factor (ends under 0)           -71.0 (218)    -25.4 (153)
Ingress hold at factor, g1200 / g1062            -6.9 / -4.7    +4.9 / +4.9
Top, x2 (ends under 0)                           -23.9 (46)     -57.1 (32)
Top setup at factor, g1200 / g1062               -71.0 / +38.2  -146.8 / -19.3
Spine worst cut (wires, share of free tracks)    2,212 (71.5%)  2,208 (71.4%)
First global route overflow                      4 on 3 edges   1 on 1 edge
Cells / hold cells                               22,147/4,345   23,537/5,809
Cell area without taps (um2)                     3,407.6        3,526.9
Detailed route DRC, route and ECO                0, 0           0, 0
================================================ ============== ==============

No ingress wire runs over a tile, and every hold cell of an ingress chain
stands within 5 um of its register. The inputs' setup with the tiles'
metal and their hold with couplings removed now share a window at both
grades; trial-1 gave -15.1 ps (7 inputs) and +14.7 ps.

5 Open
======

- The moved pins changed global placement. The configuration ranks
  moved (``g_rank[2].wdata[1]`` to ``g_rank[3].wdata[1]`` from 19 to 242
  um apart), and 32 other endpoints miss setup with couplings doubled
  (8 rank, 22 ``u_cfg_sync.data``, worst -57.1 ps). They need their own
  fix before the change enters the flow.
- With each coupling at its factor the inputs still miss setup at
  ``g1200`` (-25.4 ps). The input delay counts from one register's clock
  while the ingress registers take another branch, and that split was
  not traced.
- Trial-4 adds 1,223 hold cells over trial-1, and sign-off's hold falls
  to +7.4 ps.
- The router warned of up to 133% demand near (25, 113) um, which
  scan-links-1 did not show; detailed routing left no DRC.
- Not run: sign-off at ``g1062`` and the other sign-off checks, the GDS
  merge, the flat and tile bound runs, shift mode at x2, equivalence, the
  scan shift and glitch checks, the IR drop.
