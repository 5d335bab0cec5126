.. ======================================================================
.. grade_signoff_1.rst: both levels signed off at both grades, recorded
.. ======================================================================

==============================================================
Run grade-signoff-1: Both Levels Signed Off at Both Grades
==============================================================

1 Run
=====

The layouts of runs tile-grade-1 and top-grade-1 were signed off at both
speed grades, one whole sign-off at a time, each with ``--record``, which
wrote its figures to ``runs/signoff.csv`` under the run's name:

.. code-block:: text

   signoff run signoff/bpf_tile.toml  -D grade=g1200 -j 8 --record    705 s
   signoff run signoff/bpf_tile.toml  -D grade=g1062 -j 8 --record    930 s
   signoff run signoff/bpf_array.toml -D grade=g1200 -j 8 --record   2626 s
   signoff run signoff/bpf_array.toml -D grade=g1062 -j 8 --record   2613 s

The own checks ran on the same databases: ``make flat-timing-all``,
``make scan-tile``, ``make scan-array``, ``make xcheck``, ``make
tile-clock``, ``make hop-delay-routed``, ``make tile-port-slack`` and
``make targets``. A first sign-off of the tile at ``g1200``, run without
``--record``, read SIGNOFF FAIL on its record check alone, since the CSV
had no row for the new name; the recorded runs followed.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS bpf_tile-g1200: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS bpf_tile-g1062: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS bpf_array-g1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bpf_array-g1062: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   bpf_array-g1200 goals period_ns 0.833 (at most 0.833)
   bpf_array-g1200 goals die_area_um2 1.3216e+05 (at most 1.42e+05)
   bpf_array-g1200 levels bpf_tile build/signoff/bpf_tile-g1200/report.json says PASS
   bpf_array-g1200 power  each bpf_tile counts with the 40.52 mW of its own run
   bpf_tile-g1200  power period/clk the workload test=workload,seed=1,period_ns=0.833 runs clk at
                   0.833 ns, and the mode func signs it off at 0.833 ns

Each grade's top read its own grade's tile run (``levels``), and each
workload ran at its grade's period (``power period/clk``). The tile's worst
setup path at both grades is an ``out_`` port, +49.5 ps, which the arrival
budget makes the same at both; the worst path between registers or from
an input is a ``cfg_`` path, +51.2 ps at 833 ps and +159.2 ps at 941 ps.
DRC ran on the default draw of windows (36 of the tile's 108, 267 of the
top's 1,332) in each run.

Figures by grade (slack at SS for setup, at FF for hold):

============================== ============== ============== ============== ==============
Figure                         Tile g1200     Tile g1062     Top g1200      Top g1062
============================== ============== ============== ============== ==============
Period                         833 ps         941 ps         833 ps         941 ps
Setup                          +49.5 ps       +49.5 ps       +34.7 ps       +142.7 ps
Hold                           +6.1 ps        +6.1 ps        +16.3 ps       +16.3 ps
Workload power                 40.52 mW       35.87 mW       333.9 mW       296.0 mW
Drop VDD / VSS                 0.264 /        0.233 /        2.014 /        1.783 / 1.749%
                               0.269%         0.238%         1.976%
============================== ============== ============== ============== ==============

3 Own checks
============

``make targets``:

.. code-block:: text

   tile_utilization_pct              47.39  <= 52        PASS     placed stage
   tile_slvt_pct                      5.31  <= 25        PASS     1763 of 33173 cells
   tile_lvt_pct                       8.46  none         MEASURED 2807 of 33173 cells; figure only
   tile_scan_chains                     24  = 24 ports   PASS
   tile_scan_chain_flops               341  <= 400       PASS
   tile_scan_mixed_clocks                0  = 0          PASS
   top_scan_chains                       9  = 9 ports    PASS
   top_scan_chain_flops                270  <= 400       PASS
   top_scan_mixed_clocks                 0  = 0          PASS
   top_slvt_pct                       4.95  <= 25        PASS     1090 of 22003 cells
   top_lvt_pct                        2.22  none         MEASURED 489 of 22003 cells; figure only
   top_channel_um                     2.00  <= 12        PASS     8 tiles in 2 rows
   top_clock_skew_ps                107.50  none         MEASURED no limit in the statement of work; figure only
   top_clock_insertion_ps           587.30  none         MEASURED no limit in the statement of work; figure only
   ir_drop_combined_g1200_VDD_pct       2.85  <= 3         PASS     1.25 x (0.264 tile + 2.014 top)
   ir_drop_combined_g1200_VSS_pct       2.81  <= 3         PASS     1.25 x (0.269 tile + 1.976 top)
   ir_drop_combined_g1062_VDD_pct       2.52  <= 3         PASS     1.25 x (0.233 tile + 1.783 top)
   ir_drop_combined_g1062_VSS_pct       2.48  <= 3         PASS     1.25 x (0.238 tile + 1.749 top)
   clock_pin_slew                        -  none         N/A      no set_max_transition -clock_path in constraints/bpf_tile.sdc constraints/bpf_array.sdc
   targets: all passed

The drop of both levels at 1.25 times each grade's workload power is
within 3% at both grades; at ``g1200`` VDD keeps 0.15%, the thinnest
margin of the release, so the grid was not changed.

Flat timing (``make flat-timing-all``), worst setup at SS and hold at FF
of each class, in ps; all eight runs (two grades, two modes, two corners)
read PASS:

============================ ============ ============ ============ ============
Class                        g1200 setup  g1062 setup  hold (FF),   hold (FF),
                             (SS)         (SS)         g1200        g1062
============================ ============ ============ ============ ============
worst of all                 +33.2        +136.9       +6.4         +6.4
inside a tile                +44.4        +152.4       +6.4         +6.4
top's own registers          +88.7        +196.7       +16.3        +16.3
top's inputs                 +33.2        +141.2       +20.6        +20.6
top's outputs                +61.3        +136.9       +31.9        +31.9
============================ ============ ============ ============ ============

At 833 ps the worst flat path is an ingress input (``in_window[160]`` into
``u_ingress.out_window[160]``) against its 425 ps budget; the inside of a
tile keeps +44.4 ps (``operand_regs`` into ``address_upper_zero`` in the
packet access stage), and the verdict counter's carry, the top's worst at
941 ps in release 1.2, keeps +88.7 ps. Hops and boundary paths at 833 ps
(``hops.rpt``, slack in ps; out, spine and in as arrival times after each
tile's mean clock):

.. code-block:: text

   hop                          launch              setup     hold      out    spine       in
   ingress to tile 0            u_ingress           418.8    144.3        -        -    208.5
   tile 0 to tile 1             tile0               224.6    243.8    133.2    150.9    288.1
   tile 5 to tile 6             tile5               192.7    236.9    126.3    171.0    293.3
   tile 3 to row crossing       tile3               518.5     69.0    129.7        -        -
   row crossing to tile 4       u_row_crossing      313.5    155.8        -        -    303.1
   tile 7 to egress             tile7               184.1     93.1    127.3        -        -
   configuration to tile 4      u_cfg_distribute    122.5    269.6        -        -    435.5
   reset to tile 2              u_reset_sync        243.6    240.7        -        -    257.4

Every hop's input arrives by 303.3 ps, within the tile's 470 ps, and every
``out_`` arrival is at most 138.8 ps, within 220 ps. The configuration
wires now reach tile 4 by 435.5 ps (517.5 ps in release 1.2), within the
tile's input budget.

``make hop-delay-routed``, extracted wires at SS, against the 250 ps that
the tile's budgets leave for a hop's wire and the skew between its tiles:

.. code-block:: text

   layer   hops wire_mean  wire_max   rep_max spine_max  skew_max  slew_max margin_min
   M2      2218      71.6     119.4      69.1     184.4       5.6     194.5      63.6
   M4      2112      70.6     118.5      68.8     181.6       5.6     183.9      72.4
   M6      1196      69.7     110.9      69.6     174.4       5.6     184.4      73.6
   all     5526      70.8     119.4      69.6     184.4       5.6     194.5      63.6
   PASS: least margin 63.6 ps against 250.0 ps

Scan: ``make scan-tile`` shifted all 24 chains and ``make scan-array`` all
201 chains (441 cycles of ``clk`` and 289 of ``pclk`` at 10 ns). ``make
xcheck``: BENCH PASS. ``make tile-clock``: the tiles' clock pins at 383.4
to 409.4 ps, a spread of 26.0 ps. ``make tile-port-slack``: the classes of
run tile-grade-1's section 5, all positive at both grades.

4 Checks seen to fail
=====================

The checks that this release added or changed were each run once on a bad
input:

- ``make targets-bad-input``: the tile's placed DEF with every RVT cell
  made SLVT reads ``tile_slvt_pct 87.97 <= 25 FAIL`` and the check exits
  non-zero.
- ``make hop-delay-routed`` with ``FLOW_HOP_BUDGET_PS=150``: ``FAIL: least
  margin -36.4 ps against 150.0 ps``, exit non-zero.
- ``make flat-timing-g1200-func-ss PERIOD_g1200=700``: FAIL, with the worst
  setup at -99.8 ps and each class listed (inside a tile -88.6 ps, top's
  own registers -44.3 ps, inputs -99.8 ps, outputs -31.8 ps, configuration
  to tile 4 -10.5 ps); the run at 833 ps was made again after it.
- ``make tile-port-slack`` on release 1.2's tile at 833 ps (run
  grade-budget-1): FAIL on the paths between registers, -59.3 ps.

5 Release 1.2 beside release 1.3
================================

Release 1.2 is run release-1.2 at 941 ps; release 1.3 is this run. Counts
of cells and threshold shares are ``make targets``'s (fillers and decaps
apart); hold buffers are the cells that hold repair named ``hold``.

Tile:

=============================== ======================== ========================
Figure                          Release 1.2              Release 1.3
=============================== ======================== ========================
Period                          941 ps                   833 ps and 941 ps
Setup at SS                     +41.0 ps                 +49.5 ps at both
Hold at FF                      +7.7 ps                  +6.1 ps
SLVT / LVT share                0 / 12.00%               5.31 / 8.46%
Cells                           32,511                   33,173
Hold buffers                    4,354                    4,734
Cell area, utilization          5,276.9 um2, 51.2%       5,304.0 um2, 51.5%
Workload power                  35.74 mW                 40.52 mW (g1200),
                                                         35.87 mW (g1062)
Drop VDD / VSS                  0.238 / 0.242%           0.264 / 0.269% (g1200),
                                                         0.233 / 0.238% (g1062)
Clock insertion mean, spread    172.5 ps, 17.0 ps        166.2 ps, 14.6 ps
(SS, the timing view's tree)
=============================== ======================== ========================

Top:

=============================== ======================== ========================
Figure                          Release 1.2              Release 1.3
=============================== ======================== ========================
Period                          941 ps                   833 ps and 941 ps
Setup at SS                     +59.9 ps                 +34.7 ps (g1200),
                                                         +142.7 ps (g1062)
Hold at FF                      +16.8 ps                 +16.3 ps
Flat setup SS / hold FF         +48.7 / +7.9 ps          +33.2 / +6.4 ps (g1200),
                                                         +136.9 / +6.4 ps (g1062)
Hop margin, routed              98.3 of 289 ps           63.6 of 250 ps
SLVT / LVT share                0 / 7.83%                4.95 / 2.22%
Cells                           23,933                   22,003
Hold buffers                    5,510                    4,341
Area with the tiles             89,247 um2, 70%          89,112 um2, 70%
Workload power                  295.21 mW                333.9 mW (g1200),
                                                         296.0 mW (g1062)
Drop VDD / VSS                  1.777 / 1.743%           2.014 / 1.976% (g1200),
                                                         1.783 / 1.749% (g1062)
Both levels at 1.25 x power     2.52 / 2.48%             2.85 / 2.81% (g1200),
                                                         2.52 / 2.48% (g1062)
Clock skew, insertion (top)     124.3 ps, 615.5 ps       107.5 ps, 587.3 ps
Tile clock spread               25.6 ps                  26.0 ps
=============================== ======================== ========================
