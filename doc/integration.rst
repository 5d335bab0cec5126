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

``clk`` (1.0625 GHz) and ``pclk`` (100 MHz) come from unrelated sources, and
no timing between them is needed outside the block. Both resets are active
low and asynchronous to their clocks. Each is synchronized inside the block,
so the integration needs no reset synchronizer of its own, but both clocks
must run while either reset is low. The minimum reset lengths are 50 ns for
each reset at the nominal clocks (interface specification, section 7).

3 Packet buffer
===============

The packet buffer presents at most one header a ``clk`` cycle and finds it
at the egress exactly 67 cycles later, with ``out_valid`` high for one cycle.
There is no back-pressure in either direction. After ``rst_n`` rises the
buffer must hold ``in_valid`` low for 9 edges (``RESET_OPEN``), and may send
from then on.

The ingress inputs are timed with 425 ps of input delay and the egress
outputs with 375 ps of output delay, both against ``clk`` at the block's pins,
so the packet buffer's launching and capturing registers must sit close to
the block's left edge.

4 Host software
===============

A program is written while the array is drained. Each stage's 64-bit word is
written as two APB writes, low word then high word, and the high word's
PSLVERR tells the host that the commit was refused (not drained, a packet in
the commit cycle, or the main domain in reset); the host then writes both
halves again. ``STATUS.RESET_SEEN`` set means that the program may have been
lost, and the host must reload it before it trusts any verdict. Counters are
read low word first, which freezes the high word, and may be written or
cleared in live traffic. A transfer that is waiting when ``rst_n`` falls can
still end with OKAY. From release 1.1 a counter read that does so returns the
count from before the reset, with both words from that count (interface
specification, section 7.1). A 1.0 part can return an undefined value there,
so a host that may meet one reads ``RESET_SEEN`` after each batch of counter
reads and discards the batch when it is set.

The block's clock figures on the routed top at SS are given in the table
below (run top-area-1, release 1.1's beside it). The tiles count with the
insertion delay of their timing views.

=================================== =================== ===================
Figure                              Release 1.2         Release 1.1
=================================== =================== ===================
``clk`` insertion, latest sink      615.5 ps            608.2 ps
``clk`` skew over all sinks         124.3 ps            125.3 ps
``clk`` arrival at the tiles        391.6 to 417.2 ps   384.0 to 407.0 ps
Spread between tiles                25.6 ps             23.0 ps
=================================== =================== ===================

The APB ports are timed with 5.0 ns of input and output delay against
``pclk`` (10 ns), with a ``BUFx4`` driver and 5 fF of load.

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
top of run top-area-1).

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
TT with the activity of every pin (100% annotated) and extracted wires.
Glitch power is not counted. The figures of each level are given in the
table below, from runs tile-pin-band-1 and top-area-1 (release 1.1's top,
run release-1.1, read 295.15 mW and 1.815% and 1.824% of drop). The top's
figure holds its eight tiles at the tile's own 35.74 mW each.

============================ ================== ==================
Figure                       Tile               Top (whole block)
============================ ================== ==================
Workload power               35.74 mW           295.21 mW
Internal                     20.26 mW           4.40 mW
Switching                    15.48 mW           4.85 mW
Leakage                      0.011 mW           0.009 mW
Clock network                4.46 mW            1.30 mW
Tiles                        \-                 285.95 mW
Workload length              3,782 ns           7,046 ns
Drop limit (share of 0.7 V)  0.3%               2.1%
Worst VDD drop               0.238% (1.67 mV),  1.777% (12.4 mV),
                             cell hop_out826    tile 3's node
Worst VSS drop               0.242% (1.69 mV),  1.743% (12.2 mV),
                             cell hop_out212    tile 6's node
============================ ================== ==================

The internal, switching, leakage and clock rows of the top count its own
cells only. The drop limit of 3% per rail holds at 1.25 times the
workload's power, so each level's drop is judged at the workload's power
against its share of 3% / 1.25 = 2.4%. The two levels together come to
1.25 x (0.238 + 1.777) = 2.52% on VDD and 1.25 x (0.242 + 1.743) = 2.48% on
VSS (``make targets``, run top-area-1).

The maps below show each rail's drop at every cell, from sign-off's
voltage files (``make ir-maps``): the tile's VDD and VSS first, white at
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

7 Views and constraints
=======================

Each level has one SDC (``constraints/bpf_tile.sdc``,
``constraints/bpf_array.sdc``), which selects its mode from the environment
variable ``SIGNOFF_MODE``: ``func`` holds ``scan_en`` low, ``shift`` runs
both clocks at 10 ns for scan, and without it the layout flow's own mode
applies. Sign-off times both modes at SS, TT and FF with 5% derates.

``make handoff`` gathers every view of both levels into
``build/handoff/bpf_tile`` and ``build/handoff/bpf_array``, as given in the
table below, with one SDC copy for each mode that sets ``SIGNOFF_MODE``
first. Each Liberty corner of either level is written in a session of its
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
SDC                 ``bpf_tile_{func,shift}.sdc``         ``bpf_array_{func,shift}.sdc``
Pin order           ``bpf_tile.pins``                     \-
Scan chains         ``bpf_tile_scan_chains.txt``          ``bpf_array_scan_chains.txt``
Bump feed points    \-                                    ``bpf_array.power.toml``
=================== ===================================== =====================================

8 Status
========

Both levels are signed off. Release 1.2 is commit 8aaf696: the tile of
release 1.0 (run tile-pin-band-1, rebuilt and checked against its hashes)
and the top rebuilt on a die of 737.154 x 179.28 um (run top-area-1), with
the RTL of release 1.1, in which a ``COUNT_LO`` read that meets the fall of
``rst_n`` returns the count (section 4). On it, ``make release`` from a
fresh clone passed both sign-offs under the release bars and every own
check, and built the views of section 7 (run release-1.2). Release 1.1 is
commit 3c1708d (run release-1.1) and release 1.0 commit a6fd8e9 (run
release-1.0); each is built by ``make release`` on its own checkout. DRC is
judged on sign-off's samples of windows, given in those records. Crosstalk
is not analysed.
