.. ======================================================================
.. tile_trial_1.rst: the tile's in_ paths under the check of record
.. ======================================================================

=========================================================
Run tile-trial-1: Input Drive and Hold Padding on ``in_``
=========================================================

1 Run
=====

The tile's flow was changed and run with ``make route-tile views-tile`` at
4 threads on a copy of release 1.4's tile build, four times (V1 to V3 and
one stopped run). Each layout was signed off with ``signoff run --only
slack,electrical`` at both grades and read by ``make xtalk-bound-record``
at both grades and in both modes. V3 is kept as
``runs/tile_trial_1.diff`` against commit a56d941; it is not in the flow.

2 Cause
=======

Under the check of record (run xtalk-record-1) every miss of release 1.4's
tile is an ``in_`` path whose wire from the BUFx2 port buffer to its
register runs 40 to 89 um, because the registers are placed near their
logic and not under their pins. At SS the opposite factor slows such a
wire by about 17 ps under 10 um and up to 111 ps at 70 um, and at FF the
same-way factor takes most of its coupling away (``hop_in1595`` reads
3.2 fF against 51.6 fF at SS), so hold loses 9 to 38 ps. Where the port
buffer's net is short, a weak repair buffer or hold cell drives the long
wire instead. The capture clock moves the hold result by about 2.5 ps.

3 Fix
=====

After global placement, every port buffer whose net runs at least 15 um
is made a stronger cell (467 cells). Hold repair at the clock tree,
global route and routed stages pads each ``in_`` path against an input
delay lower by a margin that grows with the wire's reach, and the port's
minimum delay is put back afterwards, so the constraints and the port
budgets are unchanged. The trials differed as given below.

====== ============================================================== ============
Trial  Change                                                         Read by
====== ============================================================== ============
V1     BUFx4, margin 8 ps + 0.4 ps/um                                 a copy of
                                                                      the check
V2     V1 with setup repair keeping the logic of synthesis            the check
       (``-skip_pin_swap``)
V3     V2 with BUFx5 and a margin of 10 ps + 0.4 ps/um                the check
stop   hold padded with buffers alone in a second pass                stopped
====== ============================================================== ============

In V1 the repair rebuilt 333 logic cones and left four full-adder carry
outputs on no net, on which the check's window writer stopped; V1 was
read with a copy of the check that skips such a pin, so its figures are
not the check's. The check now skips an output on no net itself. The
stopped run had inserted 1,285 buffers and stood at 5,322 um2 after
global route, against the area budget of 5,355 um2.

4 Results
=========

Worst slack in ps, with endpoints under 0 in brackets. Shift mode reads
as functional at FF.

=============================== =============== =============== =============== ===============
Reading                         Release 1.4     V1 (copy)       V2              V3
=============================== =============== =============== =============== ===============
Setup at factor, g1200          -38.1 (10)      -30.4 (4)       -14.7 (6)       -13.9 (6)
Setup at factor, g1062          +44.4 (0)       +45.2 (0)       +43.7 (0)       +46.6 (0)
Hold at factor, FF              -11.8 (17)      -4.7 (2)        -0.9 (2)        +3.2 (0)
Setup / hold x1, g1200          +53.7 / +6.8    +47.4 / +6.2    +47.5 / +6.5    +45.5 / +6.3
Register to register, g1200     +2.1            -30.4           -7.7            +19.4
Register to ``out_``, setup     +44.5           +45.5           +43.5           +46.6
Routed utilization              51.48%          51.44%          51.48%          51.65%
SLVT share                      7.28%           4.85%           6.38%           7.53%
Cells (fill and decap apart)    33,690          33,197          33,487          33,581
=============================== =============== =============== =============== ===============

V3 closes hold under the check of record at both grades and in both
modes, and setup at ``g1062``. The six setup misses at ``g1200`` are
``in_`` paths padded with HB3 and HB4 cells (119.6 ps on
``in_regs[463]``, 147.9 ps on ``in_regs[589]`` at SS), which cost three
to four times their FF delay at SS. Every variant keeps the routed tile
under 52% and ``make targets-tile`` passes. The flow's router reported
no DRC. V3 changes every tile view but the SDC and the pin file; the
``in_`` pins' capacitance at SS rises from 0.642 to 0.704 fF on average
and at most from 0.756 to 1.065 fF, within the 1.2 fF that the ``out_``
load assumes.

5 Not run
=========

- Setup at ``g1200`` is not closed. Padding only the long ``in_`` paths
  with buffers under an area cap was not tried.
- Power, sign-off DRC, equivalence, flat timing and the top with the new
  views were not run.
- The margin (10 ps + 0.4 ps/um) is fitted from these runs and is not a
  bound.
