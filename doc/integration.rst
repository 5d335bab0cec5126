.. ======================================================================
.. integration.rst: notes for the chip integration team
.. ======================================================================

============================================
Packet-Filter Stage Array: Integration Notes
============================================

1 Block
=======

``bpf_array`` is one hard block with two clocks, two resets, the ingress and
egress ports of one 400GbE port's packet buffer, an APB slave and the scan
ports. The NIC carries two arrays, one for each port. The ports are given in
the interface specification (Packet-Filter Stage Array: Interface), section 5.

2 Clocks and resets
===================

``clk`` (1.2 GHz at the ``g1200`` grade, 1.0625 GHz at ``g1062``; both
grades are the one layout, signed off at each period, specification, section
7.1) and ``pclk`` (100 MHz) come from unrelated sources, and no timing
between them is needed outside the block. Both resets are active low and
asynchronous to their clocks. Each is synchronized inside the block, so the
integration needs no reset synchronizer of its own, but both clocks must run
while either reset is low. ``pclk`` may stop between APB transfers. The
minimum reset lengths are 50 ns for each reset at the nominal clocks
(interface specification, section 7).

3 Packet buffer
===============

The packet buffer presents at most one header a ``clk`` cycle and finds it
at the egress exactly 67 cycles later, with ``out_valid`` high for one cycle.
There is no back-pressure in either direction. After ``rst_n`` rises the
buffer must hold ``in_valid`` low for 9 edges (``RESET_OPEN``), and may send
from then on.

The ingress inputs are timed with 425 ps of input delay and the egress
outputs with 375 ps of output delay, both counted from the mean arrival of
``clk`` at the block's registers, not from its pin (specification, section
7.1), so the packet buffer's launching and capturing registers must sit
close to the block's left edge.

4 Host software
===============

A program is written while the array is drained. Each stage's 64-bit word is
written as two APB writes, low word then high word, and the high word's
PSLVERR tells the host that the commit was refused (not drained, a packet in
the commit cycle, or the main domain in reset); the host then writes both
halves again. ``STATUS.RESET_SEEN`` set means that the program may have been
lost, and the host must reload it before it trusts any verdict. The host
first clears ``RESET_SEEN``, then loads the program, then reads ``STATUS``,
and loads again while ``RESET_SEEN`` reads 1. Counters are
read low word first, which freezes the high word, and may be written or
cleared in live traffic. A transfer that is waiting when ``rst_n`` falls can
still end with OKAY. From release 1.1 a counter read that does so returns the
count from before the reset, with both words from that count (interface
specification, section 7.1). A 1.0 part can return an undefined value there,
so a host that may meet one reads ``RESET_SEEN`` after each batch of counter
reads and discards the batch when it is set.

The block's clock figures on the routed top at SS are given in the table
below (runs top-grade-1 and grade-signoff-1, release 1.2's beside them).
They do not depend on the grade. The tiles count with the insertion delay
of their timing views.

=================================== =================== ===================
Figure                              Release 1.3         Release 1.2
=================================== =================== ===================
``clk`` insertion, latest sink      587.3 ps            615.5 ps
``clk`` skew over all sinks         107.5 ps            124.3 ps
``clk`` arrival at the tiles        383.4 to 409.4 ps   391.6 to 417.2 ps
Spread between tiles                26.0 ps             25.6 ps
=================================== =================== ===================

The APB ports are timed with 5.0 ns of input and output delay against
``pclk`` (10 ns), counted from the mean arrival of ``pclk`` at the block's
registers (specification, section 7.1), with a ``BUFx4`` driver and 5 fF of
load.

5 Test
======

Scan uses ``scan_en`` with both clocks at 10 ns. The block has 201 chains,
given in the table below. Each tile's chains start and end at die pins on
the die's long edge beside that tile, where four rows hold a buffer for
each of them; the top's own chains, the one ``pclk`` chain and ``scan_en``
are on the left edge. A flush takes 441 ``clk`` cycles and 289 ``pclk``
cycles (``make scan-array``). The chain lists come with the hand-off.

============================== ======== =================== ==============
Chains                         Count    Flops each          Ports
============================== ======== =================== ==============
Tiles' (24 a tile)             192      340 to 341          0 to 191
Top's own, ``clk``             8        269 to 270          192 to 199
Top's own, ``pclk``            1        189                 200
============================== ======== =================== ==============

6 Physical
==========

The signal pins lie on the left edge, alternately on M4 and M6 and 0.288 um
long: the 289 ingress pins beside the bottom row of tiles, the 104 clock,
reset, APB and top scan pins beside the spine, and the 284 egress pins
beside the top row. The 384 scan pins of the tiles lie on M5 on the long
edges, under each tile's south pins. Each tile has its chain and
configuration pins on its north edge, facing the spine, on M3 and M5 in the
order of ``flow/tile/bpf_tile.pins``, and its scan pins on its south edge.
The die's pins are given in the table below (pin centres, from the routed
top of run top-area-1; release 1.4's are the same).

================================ ======= ======== ====== =====================
Pins                             Count   Edge     Layers Centres (um)
================================ ======= ======== ====== =====================
Ingress (``in_*``)               289     left     M4, M6 x 0.144, y 2.220 to
                                                         61.692
Clocks, resets, APB, top scan    104     left     M4, M6 x 0.144, y 62.076 to
                                                         115.024
Egress (``out_*``)               284     left     M4, M6 x 0.144, y 115.356 to
                                                         176.976
Tile scan, tiles 0 to 3          192     bottom   M5     y 0.144, x 16.428 to
                                                         732.252
Tile scan, tiles 4 to 7          192     top      M5     y 179.136, x 16.428 to
                                                         732.252
================================ ======= ======== ====== =====================

The block is 737.154 x 179.28 um (132,157 um2) and uses M1 to M7 for
signals; M8 and M9 carry power. Supply enters from VDD and VSS bumps in a
50 um checkerboard of 15 columns by 4 rows, centred on the block, with
16 um pads. Column i stands at x = 18.577 + 50 i um and row j at
y = 14.64 + 50 j um, and the bump feeds VDD where i + j is even and VSS
where it is odd, 30 bumps a rail. The bump centres are given in the table
below. The block's M9 mesh has two or more straps of each bump's rail under
its footprint, and the feed points that sign-off uses are listed in
``signoff/bpf_array.power.toml``.

======== ================================== ==================================
y (um)   VDD bump centres, x (um)           VSS bump centres, x (um)
======== ================================== ==================================
14.64    18.577 to 718.577, every 100       68.577 to 668.577, every 100
64.64    68.577 to 668.577, every 100       18.577 to 718.577, every 100
114.64   18.577 to 718.577, every 100       68.577 to 668.577, every 100
164.64   68.577 to 668.577, every 100       18.577 to 718.577, every 100
======== ================================== ==================================

The tiles stand at the positions in the table below (lower left corner of
each tile's outline; the top row is mirrored about the x axis).

====== ============ ============== =============
Tile   Orientation  x (um)         y (um)
====== ============ ============== =============
0      R0           12.960         4.320
1      R0           193.968        4.320
2      R0           374.976        4.320
3      R0           555.984        4.320
4      MX           555.984        115.290
5      MX           374.976        115.290
6      MX           193.968        115.290
7      MX           12.960         115.290
====== ============ ============== =============

6.1 Power and drop
------------------

Sign-off measures power on the bench's workload, a sustained run of a
program that uses every stage on random headers, one each ``clk`` cycle, at
TT with the activity of every pin (100% annotated) and extracted wires, at
each grade's own period. Glitch power is not counted. The top's figure holds
its eight tiles at the power of the tile's run of the same grade. The
figures of each level and grade are given in the table below (run
grade-signoff-1; release 1.2 at 941 ps read 35.74 mW and 295.21 mW).

============================ ================== ================== ================== ==================
Figure                       Tile, ``g1200``    Top, ``g1200``     Tile, ``g1062``    Top, ``g1062``
============================ ================== ================== ================== ==================
Workload power               40.52 mW           333.9 mW           35.87 mW           296.0 mW
Drop limit (share of 0.7 V)  0.3%               2.1%               0.3%               2.1%
Worst VDD drop               0.264% (1.84 mV),  2.014% (14.1 mV),  0.233% (1.63 mV),  1.783% (12.5 mV),
                             cell hop_out1252   tile 3's node      cell hop_out1252
Worst VSS drop               0.269% (1.88 mV),  1.976% (13.8 mV),  0.238% (1.67 mV),  1.749% (12.2 mV),
                             cell hop_out212    tile 6's node      cell hop_out212
============================ ================== ================== ================== ==================

The drop limit of 3% per rail holds at 1.25 times the workload's power, so
each level's drop is judged at the workload's power against its share of
3% / 1.25 = 2.4%. The two levels together come to 1.25 x (0.264 + 2.014) =
2.85% on VDD and 1.25 x (0.269 + 1.976) = 2.81% on VSS at ``g1200``, and
1.25 x (0.233 + 1.783) = 2.52% and 1.25 x (0.238 + 1.749) = 2.48% at ``g1062`` (``make targets``, run grade-signoff-1). The
``g1200`` grade leaves 0.15% of the 3% on VDD: the grid was not changed,
since no share is exceeded.

The maps below show each rail's drop at every cell, from sign-off's
voltage files at the ``g1200`` grade (``make ir-maps``): the tile's VDD and VSS first, white at
2.1 mV, then the top's VDD and VSS, white at 14.7 mV, with each tile's one
node as a square. Sign-off draws a tile's current at one node on its centre
line.

.. image:: images/bpf_tile_drop_vdd.png
   :alt: tile VDD drop map

.. image:: images/bpf_tile_drop_vss.png
   :alt: tile VSS drop map

.. image:: images/bpf_array_drop_vdd.png
   :alt: top VDD drop map

.. image:: images/bpf_array_drop_vss.png
   :alt: top VSS drop map

6.2 Crosstalk
-------------

Crosstalk is analysed by ``make xtalk`` with the layout tool's timer,
whose crosstalk terms move late edges at SS and early edges at FF by each
net's couplings and the timing windows of its switching neighbours, with
the tool's fitted terms off (specification, section 7.7). It covers setup
and hold of every class of path at both grades and in both modes, on each
level alone with the neighbours taken from its routed database, and flat
with both levels' coupled parasitics, where the timer estimates the
neighbours. ``make glitch`` screens the clock, reset, ``scan_en``, clock
gate enable and configuration strobe nets by the share of their
capacitance that couples to switching nets, against 0.234 of it, the
smallest noise margin at SS over the supply (specification, section 7.10).

The analysis does not cover the following, and an integrator's own
crosstalk sign-off should:

- the clock trees' arrival, which the timer's crosstalk terms leave
  unchanged; with couplings counted twice in the open timer, the tile's
  mean insertion at SS moved by 13.8 ps on release 1.3;
- coupling between the top's wires over the tiles and the tiles' own metal,
  which neither extraction sees; bounded on release 1.3 at 27.3 fF on any
  net and 18.3 ps at a hop leg's driver, and at -1.9 ps of the worst hop's
  250 ps with every coupling also doubled (run xtalk-budget-1);
- the load that the top's wires put on the tiles' nets beneath them;
- noise propagated through gates, and glitches on nets outside the screened
  classes.

The layout tool's terms also add about 50 ps at SS to every last wire
into a register or a tile at the top, whether or not it couples to
anything (5 ps in the tile), so the top's figures with crosstalk are
pessimistic by about that much on every class. The bound in the open
timer on sign-off's extraction (every coupling doubled for setup, removed
for hold; ``make xtalk-bound``) passes the tile and every hop, and names
the top's endpoints that miss on release 1.4's layout: at ``g1200`` a
functional-mode scan link, 17 ``in_window`` inputs and ``cfg_wdata[28]``
into tile 4 for setup, and at both grades three ``in_length`` inputs for
hold by up to 3.3 ps (run xtalk-bound-2; specification, section 7.7). An
integrator that budgets the inputs should read these ports' timing with
that margin.

After release 1.4 the terms were shown to be an error of the timer's
model rather than crosstalk (run xtalk-terms-1), and the project's check
of record became the open timer on sign-off's extraction with each
coupling at its own factor, from circuit simulation of each class's
driver, wire and receiver, and with the clock trees read without
reconvergence credit for their crosstalk in setup (specification, section
7.7). Under it release 1.4's layout misses at both levels: the tile by
-38.1 ps of setup at ``g1200`` on its ``in_`` paths and -11.8 ps of hold,
the top by -112.5 and -11.0 ps, and the M2 hops by 81.7 ps against their
250 ps (run xtalk-record-1). An integrator that reads the tile's ports
under crosstalk should expect those margins until a release closes them.

The tile's timing views and SPEF are written without crosstalk, as
sign-off reads them. ``make handoff`` adds each level's parasitics with
their couplings kept by pairs (``bpf_tile_coupled.spef``,
``bpf_array_coupled.spef``, couplings under 0.1 fF grounded), which a
crosstalk analysis of the whole chip needs.

7 Views and constraints
=======================

Each level has one SDC (``constraints/bpf_tile.sdc``,
``constraints/bpf_array.sdc``), which selects its mode from the environment
variable ``SIGNOFF_MODE`` and takes the ``clk`` period in ps from
``CLK_PERIOD_PS`` (833 for ``g1200``, 941 for ``g1062``), and stops if that
is unset: ``func`` holds ``scan_en`` low, ``shift`` runs both clocks at
10 ns for scan, and without a mode the layout flow's own mode applies.
Sign-off times both modes at SS, TT and FF with 5% derates, at each grade.
The tile's port delays follow the grade: its inputs are timed with 470 ps
of input delay at both grades, and its ``out_`` ports with T - 250 ps of
output delay (583 ps at ``g1200``, 691 ps at ``g1062``), so that the data
leave a tile 220 ps after its clock at either grade.

``make handoff`` gathers every view of both levels into
``build/handoff/bpf_tile`` and ``build/handoff/bpf_array``, as given in the
table below: one layout, so the GDS, LEF, netlist, Liberty and SPEF are
written once, and one SDC for each grade, mode and corner. Each SDC holds
the constraints that sign-off's timer held in that grade's run, mode and
corner, on the routed layout with its tree built, written out as plain SDC
in the libraries' units (ps, fF): it reads no other file and no
environment variable, and loads after the netlist and the corner's Liberty
views. Its port delays name, by ``-reference_pin``, the register clock pin
that sign-off chose nearest the clock's mean arrival at that corner
(specification, section 7.1), and it keeps every exception of the level's
SDC. Copies are written only from sign-off runs whose record shows the
layout and SDC handed over, and ``make handoff`` reads each back alone in a
fresh timer session and compares it, statement by statement, with
sign-off's reading (``make handoff-sdc-check``). Each Liberty corner of either level is written in a session of its
own, in the functional mode and from the SDC without its input driver. The
top's timing models leave out the path exceptions that name ``-through`` or
``-to`` points (the maximum delays between ``clk`` and ``pclk``), so they
can be tighter than the block. The kit's extraction rules have one RC
corner, so the three SPEF files of a level carry the same parasitics, as
sign-off's own extraction does at each corner.

=================== ===================================== =====================================
View                Tile                                  Top
=================== ===================================== =====================================
GDS                 ``bpf_tile.gds``                      ``bpf_array.gds``, tiles merged
LEF abstract        ``bpf_tile.lef``, pins on M3 and M5,  ``bpf_array.lef``
                    supply pins on M6
Liberty             ``bpf_tile_{ss,tt,ff}.lib``           ``bpf_array_{ss,tt,ff}.lib``
Netlist             ``bpf_tile.v``                        ``bpf_array.v``
SPEF                ``bpf_tile_{ss,tt,ff}.spef``          ``bpf_array_{ss,tt,ff}.spef``
SPEF with couplings ``bpf_tile_coupled.spef``             ``bpf_array_coupled.spef``
SDC                 ``bpf_tile_{g1200,g1062}_``           ``bpf_array_{g1200,g1062}_``
                    ``{func,shift}_{ss,tt,ff}.sdc``       ``{func,shift}_{ss,tt,ff}.sdc``
Pin order           ``bpf_tile.pins``                     \-
Scan chains         ``bpf_tile_scan_chains.txt``          ``bpf_array_scan_chains.txt``
Bump feed points    \-                                    ``bpf_array.power.toml``
=================== ===================================== =====================================

8 Status
========

Release 1.3 signed both levels off at both grades on one layout (run
grade-signoff-1): the tile rebuilt at 833 ps with the outline, floorplan
and pins of release 1.2 (its LEF pins and the top's are the same as release
1.2's), and the top on release 1.2's die of 737.154 x 179.28 um, with the
RTL of release 1.1 (section 4). Release 1.3 is commit d41a6bd: on it,
``make release`` from a fresh clone rebuilt both levels, signed them off
at both grades under the release bars, ran every own check and built the
views of section 7 (run release-1.3).
Release 1.2 is commit 8aaf696 (run release-1.2), release 1.1 commit 3c1708d
(run release-1.1) and release 1.0 commit a6fd8e9 (run release-1.0); each is
built by ``make release`` on its own checkout, at 941 ps only. DRC is
judged on sign-off's samples of windows, given in the run records.

Release 1.4 is commit abc7a9d: both levels rebuilt with the tile closed
under crosstalk, on release 1.3's RTL, outline, pins and die. On it,
``make release`` from a fresh clone rebuilt both levels, signed them off
at both grades under the release bars, ran every own check and built the
views of section 7, each level's SPEF with couplings among them (run
release-1.4). Two own checks are open, as ``signoff/pending`` lists them:
the top and flat under crosstalk, and some glitch-screened nets over
their threshold (section 6.2). The inputs' port budgets are the
integrator's to keep with that margin: the bound names ``in_window`` and
``in_length`` among the endpoints that miss. Release 1.4's own SDC copies
do not load outside sign-off's installation; the SDCs of its layout that
section 7 describes were written and checked on a rebuild of it (run
handoff-sdc-1), as the README gives.
