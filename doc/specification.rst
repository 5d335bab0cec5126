.. ======================================================================
.. specification.rst: design, pipeline, clocking, floorplan and budgets
.. ======================================================================

==============================================
Packet-Filter Stage Array: Specification
==============================================

1 Design
========

The array runs a compiled eBPF filter on one packet header per cycle at
1.0625 GHz (941 ps) in the ASAP7 kit. The host compiler turns straight-line
filter code, with bounded loops unrolled and branches predicated, into one
instruction for each stage of a chain. The chain is built from eight identical
hardened tiles (``bpf_tile``) under the top (``bpf_array``). Each tile holds
one packet-access stage and ``ALU_STAGES`` ALU stages, so the array has 24
stages at the default of two ALU stages.

Every stage hands the next one a snapshot of the packet: the 32-byte header
window, ten 64-bit registers, eight predicate bits, the handle and a valid
bit, 921 bits in all. The snapshot is the only state that a packet has, so the
chain has no stalls, hazards or flow control, and its latency is fixed.

The ports, the instruction word, the register map and the resets are given in
the interface specification (Packet-Filter Stage Array: Interface). This
document gives the structure behind them and derives the main sizes and
margins.

2 Pipeline
==========

2.1 Ranks of a tile
-------------------

A stage's result is written into the snapshot in the first rank of the next
stage, which also bypasses it to that stage's operands. The ranks of a tile
are given in the table below.

============== ========= ==========================================================
Stage          Rank      Work in the rank
============== ========= ==========================================================
Packet access  operand   capture the ``in_`` pins; select base and store data;
                         evaluate the guard
               address   base + sign-extended offset, 64 bits; window check;
                         byte offset
               access    load funnel (1 to 8 bytes from any offset); store merge
                         into the window
ALU (each)     operand   write back the previous result; select operands with
                         bypass; evaluate the guard; decode into one-hot controls
               execute   64-bit add, subtract, logic, shift, byte swap or compare,
                         result select, into the result and predicate registers
Tile           output    write back the last result; drive the ``out_`` pins
============== ========= ==========================================================

The execute rank is the one path that pipelining cannot shorten: from the
operand registers through a 64-bit add or compare and the result select to
the result register. Every decision that does not depend on the operand
values is taken in the operand rank and registered, so the execute rank holds
only the datapath. Wire delay is spent in the operand and write-back ranks.

2.2 Latency
-----------

The tile latency is 3 + 2 x ``ALU_STAGES`` + 1 = 4 + 2 x ``ALU_STAGES``
cycles: 6, 8 or 10. The array adds an ingress register, the row-crossing
register and an egress register, so its latency is 8 x (4 + 2 x
``ALU_STAGES``) + 3 cycles: 51, 67 or 83. Every setting meets the limits of
10 cycles a tile and 83 cycles across the array, port registers included.

2.3 Valid bits and clock gating
-------------------------------

The valid bit of every rank is a flip-flop on the free-running clock with a
synchronous reset. Only the payload of a rank is clock-gated, by the valid
bit of the rank before, so a packet followed by idle cycles leaves exactly
once. A gated bank that holds reset state (instruction words, counters, the
egress verdict and redirect) takes the reset into its gate enable, so that
the synchronous reset always gets its clock edge.

3 Clocks and resets
===================

3.1 Clocks
----------

The clocks are given in the table below.

======== =========== ========================================================
Clock    Period      Registers
======== =========== ========================================================
``clk``  941 ps      every tile, ingress, egress, row crossing, counters,
                     drain monitor, configuration distribution, main half
                     of the handshake
``pclk`` 10 ns       APB slave and its half of the handshake
======== =========== ========================================================

The clocks are asynchronous. Every crossing goes through ``cfg_sync``, a
four-phase request and acknowledge handshake whose request and acknowledge
pass two-flop synchronizers (``sync_2ff``). The request's fields are held
stable while the request is open, and the response's fields while the
acknowledge is high, so they cross as qualified data. In the ``shift`` mode
both clocks run at 10 ns and ``scan_en`` is 1.

3.2 Reset structure
-------------------

The kit's scan flip-flops have no asynchronous reset, so every flip-flop has
a synchronous reset or none, and only control state is reset: valid bits,
instruction words, counters, handshake and APB state. Each reset is
synchronized in its own domain and also into the other one, where it clears
that domain's half of the handshake. In the ``clk`` domain the synchronized
reset runs a reset pipeline along the spine. Each tile column takes its reset
from one stage of it, and ``ingress_port``, ``drain_monitor`` and the commit
logic are released from the last stage, after every tile.

The pipeline has four column stages out along the spine and two stages back
to its left end. With edge 0 the first rising edge of ``clk`` after ``rst_n``
rises, the tile columns leave reset at edges 3 to 6 in a zero-delay
simulation, and the ingress accepts its first packet at edge 8. The
specification guarantees edge 9 (``RESET_OPEN``), one edge later, for the
synchronizer's first flop sampling ``rst_n`` one edge late. The minimum reset
lengths are stated in the interface specification, section 7.

3.3 Configuration distribution
------------------------------

A commit is applied in the ``clk`` domain at edge c, when the array is
drained and no packet enters at that edge. ``cfg_distribute`` carries the
word and the stage strobes along the spine by column, so each tile's
instruction bank is loaded before the first packet that can follow the
commit reaches it. The edges are given in the table below, for a packet
accepted at edge c + 1.

====== ========================= ===========================
Tile   Strobe sampled at edge    First packet enters at edge
====== ========================= ===========================
0      c + 1                     c + 2
1      c + 2                     c + 10
2      c + 3                     c + 18
3      c + 4                     c + 26
4      c + 4                     c + 35
5      c + 3                     c + 43
6      c + 2                     c + 51
7      c + 1                     c + 59
====== ========================= ===========================

Tile 0 has one edge of margin, and every other tile more.

4 Test
======

Every flip-flop is replaced by a scan flip-flop after the floorplan, and the
chains are stitched by location after the first global placement. Chains
never mix clocks and hold at most 400 flip-flops. A tile has
ceil(flip-flops / 350) chains, and at least 24. The chains of each tile run
to die pins on the die's outer edge beside that tile, so they never enter the
spine. The top's own flip-flops form their own chains, one set for each clock.
Every register bank is gated through ``clock_gate``, the kit's integrated
clock gate, whose test enable is ``scan_en``. Scan ports stand in the RTL of
both levels with outputs tied low, and the flow swaps and stitches.

5 Floorplan
===========

5.1 Tile
--------

The tile is a 3:1 rectangle with every chain and configuration pin on its
north edge, on M3 and M5, about 13 pins per um. For each snapshot bit the
``in_`` and ``out_`` pins are adjacent, in the snapshot's bit order (valid,
handle, predicates, window bytes 0 to 31, R0 to R9). The scan pins are on the
south edge. The flop ranks are full-width bands in pin bit order, so the
snapshot runs out from the pin edge through the packet-access stage and
returns through the ALU stages to the output rank at the pin edge.

Utilization counts every placed cell but fill and decap. The plan's first
estimate was 4,500 um2 of cells and about 400 um2 of port buffers, hold
buffers, taps and clock tree, a core of 4,900 / 0.52 = 9,420 um2. The first
full pass measured 4,396 um2 of netlist (flops counted as scan flops) and
5,329 um2 of cells and taps in the signed-off layout, which holds 1,842 hop
port buffers and about 4,800 hold buffers for the scan chains. The outline
is therefore sized for 4,396 + 933 um2 at 52%: a core of 175.77 x 58.59 um
(10,298 um2) in a die of 179.01 x 59.67 um, on the kit's row and site grid.

Each pin is 0.576 um deep. The outer 0.384 um of both pin edges is kept
free of the tile's own M4 and M6 wires by routing obstructions inside the
tile, which the abstract leaves out. The tile reaches its pins over their
inner 0.192 um, and the top over the outer part, which leaves it eight M4
and six M6 tracks over every pin. With the tile's wires up to the edge the
top had only the last track there, and its vias to the pins broke spacing
and end-of-line rules against them (run top-route-4).

The RTL is frozen at commit 34aaff5, the last change to ``rtl/``, after the
first full pass of both levels. The tile outline is fixed with it at the
figures in the table below, which run tile-outline-1 signed off at 51.7%.

=================== ===================
Item                Value
=================== ===================
Core                175.77 x 58.59 um
Core area           10,298 um2
Die                 179.01 x 59.67 um
Die area            10,682 um2
=================== ===================

5.2 Top
-------

The tiles sit in two rows of four, with channels of at most 12 um between
tiles in a row. The bottom row is placed R0 and the top row MX, so every pin
edge faces a central horizontal spine. The chain runs left to right along the
bottom row, crosses at the right end through ``row_crossing`` and returns
right to left along the top row. Ingress, egress, the APB slave and the
counters sit at the spine's left end beside the die's signal pins.

Each row's 921-bit hop uses one horizontal track a bit on M4 and M6, about
1,900 tracks with configuration, so the spine is about 80 um tall at 70%
track use, and the die about 745 x 195 um. The spine height is confirmed at
the top's first global route.

With the tile outline of 5.1 the spine is 75.06 um tall and 775.17 um long.
At global route its routes take 45% of its M4 tracks and 40% of its M6
tracks (run top-route-3). A hop's route zig-zags between layers near the
crowded pin edges to about twice the tile pitch, so each hop carries one
``BUFx12f`` at its middle, 10 um into the spine, which keeps every tile
input under its 320 ps slew limit.

Four rows run between each long die edge and its row of tiles, with the
tiles' 1.08 um halo beyond them, which makes the die 779.49 x 203.04 um.
They hold the buffers of the tiles' scan inputs, whose ports lie on the die
edge under each tile's south pins. Without these rows the buffers were
legalized into the spine, and the scan inputs crossed their tiles on M7
twice (run top-route-4).

6 Power
=======

The tile's grid has M1 and M2 rails and M5 and M6 straps, with the M6 straps
as its supply pins. The top adds M7 stitches onto the tiles' M6 straps and an
M8 and M9 mesh, fed from VDD and VSS bumps on a 50 um checkerboard over the
whole die.

The drop limit is 3% of the supply at 1.25 times the peak workload's power.
Sign-off measures the drop at the workload's power, so each level gets a
share of 3% / 1.25 = 2.4%. The drops of the two levels add, and the tiles
hold nearly all the flip-flops on half the die, so the tile rows run at about
2.5 W/mm2. The shares are given in the table below.

======== ================== =========================
Level    Share at workload  At 1.25 x workload
======== ================== =========================
tile     0.3%               0.375%
top      2.1%               2.625%
sum      2.4%               3.0%
======== ================== =========================

In the checkerboard each rail has one bump per 5,000 um2. The top grid is
sized at floorplan for the measured power, and is not thinned later.

6.1 Top grid
------------

The workload measures 35.7 mW in a tile (run tile-pin-band-1), which is
3.35 W/mm2 over its outline and 51 mA from each rail, and 294 mW in the
array (run top-route-4). A rail's 32 bumps each carry about 13 mA. The bump
array is 16 columns by 4 rows on the 50 um pitch, centred on the die, so
that both rails reach each corner and edge.

Most of the current flows sideways. A tile spans almost four bump columns,
and its current comes from the bumps on both sides of it along M8, the only
horizontal layer of the mesh. M8 and M9 are therefore drawn at the kit's
widest strap, 2.0 um, and its 1.0 um spacing for long wide edges, so each
rail takes a third of each layer. M7 is limited to 0.544 um by the kit's
width table. Over the tiles it runs in VSS and VDD pairs every 2.7 um, with
one pair astride each tile's vertical centre line, and each crossing with a
tile's M6 strap carries a V6 array of 28 cuts. Over the spine and the rows
beside the tiles M7 runs every 10.8 um, joined to the cell rails by via
stacks. The rows beside the tiles lie under no M8 strap and are fed along
their rails, and their cells read at most 9.2 mV of drop in sign-off (run
top-route-5). The table below gives the grid.

========== ======== ============== ===========================================
Layer      Width    Pitch a rail   Joins
========== ======== ============== ===========================================
M7, tiles  0.544 um 2.7 um, pairs  tile M6 straps (V6, 28 cuts), M8
M7, spine  0.544 um 10.8 um        M1 and M2 rails (stacks), M8
M8         2.0 um   6.0 um         M7, M9
M9         2.0 um   6.0 um         M8, bumps (16 um pads)
========== ======== ============== ===========================================

The project's estimate of this grid (``make ir-estimate-array``), with each
tile's current spread over its 715 stitches a rail, reads 0.87% on VDD and
0.97% on VSS at floorplan. Sign-off draws a tile's whole current at the
middle of each of its M6 straps, on the tile's centre line, so the mesh
must carry it sideways to that line. The estimate with the current drawn
that way reads 2.41% and 2.46%, of which the mesh from the bumps to M9 over
the tile takes 13 to 14 mV, M7 about 1.5 mV and M6 about 2 mV. Sign-off
reads 1.81% on VDD and 1.82% on VSS on the routed top (run top-route-5),
so the estimate stands above it here, as it did on the earlier grid (5.86%
against sign-off's 5.50%, run top-route-4). With the tile's 0.24% the two
levels come to 2.57% and 2.58% at 1.25 times the workload's power.

7 Timing budget
===============

The main clock is 941 ps at SS, 0.63 V, 100 C, with 30 ps setup and 10 ps hold
uncertainty and 5% derates, with hold also checked at FF. Ingress inputs arrive
425 ps after the clock and egress outputs must leave 375 ps before it, so the
ingress and egress registers sit beside the left-edge pins.

A tile-to-tile hop runs from the output rank of one tile over one tile pitch
of spine (about 172 um) plus two legs to its track, up to about 250 um, to
the first rank of the next. Both tiles are signed off alone against their own
port delays, so the hop closes whenever both pass only if the tile's output
delay plus its input delay covers the period less the uncertainty
(941 - 30 = 911 ps) plus the spine's wire delay and the skew between tiles
(about 250 ps), about 1,200 ps in all. The tile's SDC uses 700 ps on ``out_``
and 500 ps on ``in_``, which leaves 211 ps from the output rank to the pins
and 411 ps from the pins into the first rank. The configuration and reset
inputs are registered along the spine and get the same input budget. Flat
timing across both levels is checked by a project script.

Each ``out_`` pin drives a whole hop with no repeater at the top, so the
tile's SDC loads it with 48.6 fF: 250 um of M4 at 0.1894 fF/um (47.4 fF, the
highest capacitance per um of the routing layers) and 1.2 fF for the next
tile's ``in_`` pin. The floorplan puts a BUFx12f buffer at every ``out_`` pin
and a BUFx2 buffer at every ``in_`` pin, so each pin has one strong driver or
one light load. The output minimum is -15 ps: with the 10 ps hold uncertainty
and at least 24 ps of hop wire at FF (180 um of M7, the layer of least
delay), it covers 40 ps of clock skew between tiles, which the top's clock
tree must therefore keep.

8 Size
======

The estimates to compare with the first synthesis are given in the table
below. ``ALU_STAGES`` is then set within 1 to 3 to bring the tile nearest
27,000 cells.

============================== ============== ============
Level                          Cells          Flip-flops
============================== ============== ============
``bpf_tile``, ALU_STAGES = 2   about 25,000   about 8,000
``bpf_array`` own logic        about 4,000    about 2,200
whole array                    about 205,000  about 66,000
============================== ============== ============
