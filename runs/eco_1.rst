.. ======================================================================
.. eco_1.rst: functional ECO of the top for release 1.1
.. ======================================================================

================================================
Run eco-1: Counter Read at the Main Reset, ECO
================================================

1 Cause
=======

In release 1.0 a ``COUNT_LO`` read that is waiting when ``rst_n`` falls can
end with OKAY and return a word that is not the count. The main domain
applies the read in its first ``clk`` edges after the fall, and the data
register then holds the count. The reset clears ``ack`` while ``req_sync`` is
still high, so the handshake's ``capture`` term, which ignored the main
domain's reset, fired again on every cycle of the reset and loaded the data
register with the held request word. The acknowledge was already on its way
to the APB slave, which then answered with OKAY and the low word of the
request, and froze its high word for ``COUNT_HI``.

2 Fix
=====

``capture`` also needs ``clk_rst_n``, so that nothing is captured while the
main half is in reset (patch ``eco/cfg_sync_capture.patch``). The data
register then keeps the count that the read took at its apply edge until
the APB slave has taken it. The term is enough at every edge offset: a
request that is cut off before its apply edge still ends with PSLVERR, and
no request is applied again after the reset, because ``req`` falls within
three ``pclk`` edges of the fall and the main half leaves reset at least
five ``pclk`` periods and eight ``clk`` edges after it.

The same patch makes the reset sweep check every read that ends with OKAY,
and the ``COUNT_HI`` read after it, against the model's count at every edge
offset, where it accepted an undefined word before. The patched bench on the
release 1.0 RTL (``make bench-array-eco-on-base``) fails both sweep runs with
three errors each, all answered at ``pclk`` edge 3, and passes the other ten:

.. code-block:: text

   ERROR at 56813.137 ns: swept COUNT_LO and COUNT_HI read a9c73138fa048b8e, expected 78b7c80cfa048b8e (answered at pclk edge 3 after rst_n fell)
   test=reset_sweep                         BENCH FAIL
   test=reset_sweep,seed=4,pclk_ps=9730     BENCH FAIL

On the patched copy (``make bench-array-eco``) all twelve runs pass, each
sweep checking nine late reads that end with OKAY.

3 Identity of the base
======================

``eco/release_1_0.sha256`` holds the sha256 of release 1.0's tile and top
DEFs, final netlists, SPEF, scan chains, the tile's pin order and views (LEF,
netlist, SDC, Liberty and SPEF at SS, TT and FF), and for each GDS a digest
of every cell's shapes and instances, since the GDS writer stamps dates. It
was written by ``scripts/check_identity.py write`` from the build of run
release-1.0. Its check found all 21 files equal in two other builds of
release 1.0, the working build and that of an earlier release run. On a
copy of the build with one character of the top's DEF changed it printed
``differs  bpf_array/6_final.def`` and ``FAIL, 1 of 21 files differ or are
missing``. It also failed on a GDS with one shape moved by 10 nm and on a
missing Liberty view, and stopped on an empty, unparsed or short list.

The GDS files were also compared by a layout XOR in KLayout
(``check_identity.py xor``), layer by layer: the working build's against
release 1.0's gave 0 differing polygons on all 35 layers of the tile (58 s)
and all 45 layers of the top (410 s), and the copy with the moved shape
gave 2 polygons on layer 20/0.

4 Layout change
===============

The netlist change is made in the final top of release 1.0 itself, not
taken from a resynthesis, by the stage ``flow/array/functional_eco.tcl``
(``make eco-array``), after ``make identity-base`` has found the rebuilt
base equal to release 1.0. The stage finds the cells by their RTL names. In
that netlist the pending register's D input is already ``capture`` AND
``clk_rst_n``, which is the new capture term. One inverter of it drives
every load of the old term's complement, and a second inverter gives the
AND gate a copy of the old term, which it must keep to avoid a loop. The
report of the stage reads:

.. code-block:: text

   capture       _11483_, 16 loads
   capture_n     _11426_, 4 loads
   new capture   _12983_, driven by _16400_/Y
   placed        eco1_capture_copy (INVx1_ASAP7_75t_R) at 91.800 102.330, 0.41 um from its pins, in place of DECAPx10_ASAP7_75t_L
   placed        eco1_capture_n (INVx2_ASAP7_75t_R) at 93.474 104.490, 0.06 um from its pins, in place of DECAPx10_ASAP7_75t_R
   rerouted      _11483_ _11426_ _12983_ eco1_capture_copy_y eco1_capture_n_y
   worst setup 91.0 ps, worst hold 18.4 ps

Each inverter took the site of the fill cell nearest its pins, and only
that fill was removed. The rest of the fill cell's sites were filled again
(eight cells), and no base cell moved. The router's incremental pass
cleared its nine first-pass violations in one iteration and took 10 s. The
new paths meet with 152.7 ps of setup at SS and 65.8 ps of hold at FF, and
the worst slacks stayed above the stage's margins, so no repair ran. The
repair branch was run once with the hold margin raised to 25 ps in a
scratch copy of the settings: it resized one buffer and rerouted its two
nets, and is not part of this run.

The picture below shows a window of about 14 um round the two inverters,
at (91.8, 102.3) and (93.5, 104.5) um, with only the wires of their four
nets drawn (``make picture-eco``).

.. image:: ../doc/images/eco_1_close.png
   :alt: the ECO's two inverters and the routes of their nets

5 Sign-off
==========

The top's ECO configuration (``signoff/bpf_array_eco.toml``) keeps the
level's name and its locked limits, takes its netlist from the ECO's
database, its synthesis netlist from the patched copy's resynthesis and its
RTL and bench from that copy. Its ``[frozen]`` table starts from the base's
final DEF. ``signoff run signoff/bpf_array_eco.toml -j 8 --record`` on commit
1a3af95, after the tile's sign-off had passed again on the rebuilt tile,
took 49 min 41 s and printed the lines below. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7
   goals  cells_removed 0 (at most 0); cells_moved 0 (at most 0); cells_added 2 (at most 10); nets_rerouted 7 (at most 15)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   slack  setup/func/SS 0.096643 ns (at least 0), in_valid to u_cfg_distribute.g_rank[0].strobe[23]$_SDFF_PP0_/D
   ir     drop/VDD 1.8149 % (at most 2.1); drop/VSS 1.8239 % (at most 2.1)
   routing 0 of 31397 signal nets open ; 0 violations ; 0 shorts
   mutants 100 %, 30 of 30 caught; 95 %, 19 of 20 caught (survivor 103, as in release 1.0)
   coverage 100 %, 441 of 441 lines; 100 %, 141 of 141 branches
   SIGNOFF PASS bpf_array: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals allow the ECO's two cells and eight more for a repair, and its
five nets and ten more for neighbours that the router moves. The router
rerouted two nets beyond the five that the stage touched. The own checks on
the ECO's top passed: ``make xcheck-eco``, ``make scan-array-eco`` (all 201
chains), ``make flat-timing-eco`` (setup +48.7 ps at SS, hold +7.9 ps at
FF, both modes), ``make tile-clock-eco`` (spread 23.0 ps).

Release 1.0's top is compared with the top after the ECO in the table below.

=========================== ==================== ====================
Figure                      Release 1.0          After the ECO
                            (run release-1.0)    (run eco-1)
=========================== ==================== ====================
Cells added                 \-                   2
Cells removed, moved        \-                   0, 0
Nets rerouted               \-                   7
Setup at SS                 +95.6 ps             +96.6 ps
Hold at FF                  +16.2 ps             +16.2 ps
Flat setup, flat hold       +48.7 ps, +7.9 ps    +48.7 ps, +7.9 ps
Drop, VDD and VSS           1.81%, 1.82%         1.81%, 1.82%
Workload power at TT        295.15 mW            295.15 mW
Synthesis cells             5,983                5,973
Cell area                   3,586.14 um2         3,586.24 um2
=========================== ==================== ====================

The synthesis cell count is that of the patched copy's resynthesis, which
equivalence compares with the layout. The layout itself keeps release
1.0's cells and adds the two inverters.

6 Not checked
=============

The nets that the router rerouted beyond the touched five were not
identified. The repair branch of the stage was run only in the scratch run
named in section 4. DRC ran on sign-off's sample of 328 of 1,638 windows.
