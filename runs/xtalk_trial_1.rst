.. ======================================================================
.. xtalk_trial_1.rst: layout trials toward closing with crosstalk
.. ======================================================================

=================================================================
Runs xtalk-trial-1 to -10: Layout Trials with Crosstalk
=================================================================

1 Trials
========

Each trial rebuilt both levels from release 1.3's synthesis at 833 ps and
was read by ``make xtalk`` (setup at SS, hold at FF, ``g1200``, functional
mode; slack in ps with the crosstalk terms, fitted terms off). Trials 1 to
3 and 6 ran settings that were not committed, as the table describes them;
trial-4 is commit 75e0588, trial-5 commit d02cb14, trial-7 commit ac65050
with trial-5's spine, and trial-8, commit 5b706f7, is release 1.4's
layout. The trials are given in the table below, in the order in which
they ran.

============== ========================================= ============ ============ ============ ============
Run            Change                                    Tile setup   Tile hold    Top hops     Top worst
============== ========================================= ============ ============ ============ ============
xtalk-trial-1  every step of both levels times           +0.7 (flow)  +6.1 (flow)  +1.6         -153.1
               crosstalk; tile hold padded by RVT delay                                         (inputs)
               cells; clock trees ruled at every level
xtalk-trial-2  top: global route and the repair on       as trial-1   as trial-1   \-           -399.8
               extracted wires time crosstalk                                                   (flow)
xtalk-trial-3  top: only the repair on extracted wires   as trial-1   as trial-1   \-           -156.1
               times crosstalk                                                                  (flow)
xtalk-trial-4  top without crosstalk terms; glitch nets  +2.4         +2.0         -122.6       -125.0
               at twice the spacing; top's design repair
               on RVT and LVT
xtalk-trial-5  trial-4 with the spine at 63.18 um        +2.4         +2.0         -31.3        -155.3
                                                                                                (inputs)
xtalk-trial-6  trial-5 with glitch nets at three times   +3.6         +0.7         -100.2       -152.4
               the spacing                                                                      (inputs)
xtalk-trial-7  trial-5 with the tile's clock tree built  +2.1         +2.9         -28.9        -166.4
               without ``BUFx12f`` below its root                                               (inputs)
xtalk-trial-8  trial-7 with the spine back at 51.30 um   +2.1         +2.9         -91.4        -237.1 (own)
============== ========================================= ============ ============ ============ ============

2 Tile
======

With crosstalk timed at every step and the hold cells as before, the tile
closed but grew by 185 um2 to 5,524 um2 (54%), since hold repair under
crosstalk added 2,011 buffers (6,745 against 4,734). The kit's RVT delay
cells (``HB1xp67`` to ``HB4xp67``), which the dont-use list had barred
with every weak cell, pad the same hold in about half the area, and the
tile then closed at 5,320 um2 (trial-1), and at 5,258 um2 (51.06% on the
routed tile, ``make targets``) with the glitch rules (trial-4). Its hold
cells: 3,693 ``HB1xp67``, 349 ``HB2xp67``, 389 ``HB3xp67``, 195
``HB4xp67`` and 20 buffers, 296 um2 against release 1.3's 378 um2. Its
SLVT share rose from 5.3% to 7.2%. The tile's own figures with crosstalk
(trial-4):

.. code-block:: text

   class                    without      with    delta  worst endpoint with crosstalk
   register to register        50.4      15.3    -35.1  g_alu[2].u_alu.execute_pred[2]$_DFF_P_/D
   in_ to register             71.1       2.4    -68.7  u_packet_access.operand_regs[54]$_DFF_P_/D
   register to out_            27.0      12.9    -14.2  out_regs[106]
   (hold at FF)
   in_ to register             13.7       2.0    -11.7  u_packet_access.operand_regs[60]$_DFF_P_/D

3 Top
=====

Timed with crosstalk at every step (trial-1), the top closed its hops
(+1.6 ps) but not its ports, which missed by 37.9 ps on the inputs and
30.1 ps on the outputs without crosstalk: repair judged the target out of
reach and padded hold on the input paths with delay cells that cost setup.
With crosstalk at global route and after it (trial-2) the top read -399.8
ps at the end, and with it only in the repair on extracted wires (trial-3)
-156.1 ps, against -185.6 ps in trial-1; neither came near closing, so the
top's steps time no crosstalk from trial-4 on, and its classes are read
afterwards.

Tracks were the first means. At 51.30 um the spine's worst cut held 2,246
wires, 72.6% of its free tracks, and the hops read -122.6 ps (delta
-270.8). At 63.18 um (die 737.154 x 191.160 um, 140,914 um2, within the
goal of 142,000 um2) it held 2,205 wires at 57.4%, and the hops read -31.3
ps (delta -200.9), the top's own registers -84.2 ps and its inputs -155.3
ps. Global route ended without overflow in both. Three times the spacing
on the glitch nets (trial-6) took tracks from the hops, which fell back to
-100.2 ps, so trial-5's twice stays.

The top's worst victim on the hops in trial-5, ``_03690_``, runs 60.5 um
of its 126 um on M2. Moving the worst cut's M2 wires onto M4 and M6 needs
85.6 um of spine at 75% (specification, section 7.8), and the hops' drive
adds stages that the tool's terms load by 20 to 30 ps each; neither was
tried. The top stays open with crosstalk at its best figure (trial-5), and
the tile is closed with it.

The tile of trial-5 passed every sign-off check at ``g1062`` but missed
the tile's drop share at ``g1200``: 0.305% on VDD against 0.3%, at
``hop_out244`` under the pin edge. Its clock tree had put ``BUFx12f`` and
``BUFx8`` leaf buffers (25 and 18 uW each) beside the output buffers,
where release 1.3 had ``BUFx6f`` ones (13 uW). With the tree built from
``BUFx4``, ``BUFx6f`` and ``BUFx8`` below its root (trial-7), the leaves
are 367 ``BUFx6f`` and 9 ``BUFx8``, the tile signs off at ``g1200`` with
SIGNOFF PASS at both grades (run xtalk-signoff-1), and it still closes
with crosstalk (setup +2.1 ps, hold +2.9 ps) at 51.48% of its core.

The top of trial-7 missed its drop share at ``g1200``: 2.80% on VDD
against 2.1%, at ``max_length30722`` (72.4, 2.97 um) in the rows below the
bottom tiles. The bumps are centred on the die, so the 11.88 um taller die
put their first row 5.94 um further from each long edge. The drop budget
leaves the spine no height to give, and trial-8 takes it back to 51.30 um
with trial-7's tile; it is release 1.4's layout. Its worst cut holds 2,212
wires, 71.5% of the free tracks. Its top reads worse with crosstalk than
trial-4's, whose tile was the same but for its clock leaves: the hops
-91.4 ps, the paths into the tiles -135.0 ps and the top's own registers
-237.1 ps (a scan link into ``u_row_crossing``), so the top's result moves
by tens of ps with small changes of the tile that it reads.

4 Cells and density
===================

The top's cells in each trial (fillers, decaps, taps and tiles apart) are
given in the table below, with the tracks short in the last global route
(which allows congestion) and the detailed router's violations after the
repair on extracted wires.

============== ======== ======== ========= ========== ======== ========== =========
Run            Cells    Hold     Repair    SLVT       Util.    Overflow   DRC
============== ======== ======== ========= ========== ======== ========== =========
release 1.3    22,635   4,341    5,491     1,090      69%      2          0
xtalk-trial-1  21,432   7,558    855       989        69%      3          0
xtalk-trial-2  21,900   5,597    3,502     83         69%      3          3
xtalk-trial-3  22,575   4,314    5,460     942        69%      4          0
xtalk-trial-4  21,627   3,429    5,358     831        69%      1          0
xtalk-trial-5  20,852   2,974    5,049     350        65%      1          0
xtalk-trial-6  22,066   4,341    4,887     991        65%      1          0
xtalk-trial-7  20,358   2,111    5,418     794        65%      1          0
xtalk-trial-8  22,226   4,055    5,350     815        69%      3          0
============== ======== ======== ========= ========== ======== ========== =========

Repair counts the slew, length and timing buffers. The ``g1200`` drop of
both levels was read on trial-7 (the top's, 2.80%) and trial-8, the
release's layout (run xtalk-signoff-1).

5 Repair against the bound (trials 9 and 10)
============================================

The bound on release 1.4's layout (run xtalk-bound-2) left few endpoints
that certainly miss, so the last means tried was an ECO on the routed top
that repairs against the bound itself rather than the timer's crosstalk
terms: ``make eco-bound-array`` (``flow/array/eco_bound.tcl``) extracts the
top with its couplings by pairs, doubles them for the slow corner and
removes them for the fast one, and runs setup repair (margin 12 ps) and
then hold repair, which may not take setup slack, before routing the
changed nets and filling again. Both trials started from trial-8's routed
top (its ``5_3_eco`` database) and were not made steps of the flow.

- xtalk-trial-9, hold margin 18 ps (to cover the 13.2 ps by which
  sign-off reads ``in_length[7]``'s hold below the flow): setup repair
  resized 118 cells (45 up, 70 to another threshold, 3 down), hold repair
  resized 63 and added 465 hold buffers. The flow then read +0.3 ps of
  setup with couplings doubled (-118.5 ps before) and +9.9 ps of hold
  with them removed, ``in_length[7]`` unchanged, since more padding there
  would break its setup. On sign-off's extraction (``signoff run --only
  slack,electrical,ir`` at ``g1200``, then ``make xtalk-bound``):

  .. code-block:: text

     run            top g1200      top g1062      flat g1200     flat g1062
     setup SS x1    +16.6          +124.6         +16.5          +124.5
     setup SS x2    +1.9           +109.9         +1.6           +106.8
     setup SS x2t   -11.7 (19)     +96.3              -              -
     hold FF x1     +13.7          +13.7          +6.7           +6.7
     hold FF x0     -3.3 (3)       -3.3 (3)       -4.3           -4.3

  Sign-off's slack and electrical checks passed, and the top's drop at
  ``g1200`` read 1.98% of VDD. The scan link, ``cfg_wdata[28]`` and the
  inputs now pass with every coupling doubled, but 19 ``in_window`` inputs
  still miss with the tiles' metal added (-11.7 ps), and the three
  ``in_length`` holds are as before. The hold buffers, placed for the
  flow's 18 ps on the inputs, took 28.6 ps from the top's setup without
  crosstalk (+45.2 to +16.6 ps, ``in_valid`` to a configuration strobe).
- xtalk-trial-10, hold margin 5 ps, to keep that setup: the same 118
  resizes and 30 hold buffers. Routed, the flow read -11.9 ps of setup
  with couplings doubled (``in_window[20]``), where its estimate before
  routing had been +7.3 ps: the routes of the changed nets moved the
  inputs' couplings by more than the margin. It was not signed off.

Neither trial closes the top under the bound, and each costs margin
elsewhere: the inputs from ``in_window`` and ``in_length`` carry the
port's length buffer and hold cells behind a 425 ps input delay, so their
setup with couplings doubled and their hold with couplings removed leave
no common window, and the flow does not see either the tiles' metal under
them or sign-off's hold on ``in_length``. Release 1.4 keeps trial-8's
layout; the stage stays for the next layout, whose inputs would need
their wires spaced or moved off the tiles.
