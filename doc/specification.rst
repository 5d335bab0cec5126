.. ======================================================================
.. specification.rst: design, pipeline, clocking, floorplan and budgets
.. ======================================================================

==============================================
Packet-Filter Stage Array: Specification
==============================================

1 Design
========

The array runs a compiled eBPF filter on one packet header per cycle at
1.2 GHz (833 ps) or, as its second speed grade, 1.0625 GHz (941 ps), in the
ASAP7 kit (section 7.1). The host compiler turns straight-line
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
``clk``  833 ps or   every tile, ingress, egress, row crossing, counters,
         941 ps      drain monitor, configuration distribution, main half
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
Each of the top's chains covers one region along the spine, of equal
flip-flop counts, and reaches it and returns over flip-flops of the regions on
the way, so that no link exceeds the limit of section 7.11.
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

The RTL was frozen at commit 34aaff5, after the first full pass of both
levels, and the tile outline with it, at the figures in the table below,
which run tile-outline-1 signed off at 51.7%. One change to ``rtl/`` came
since, at commit ff146d5: ``cfg_sync``, a unit of the top, holds off its
capture while the main domain is in reset, the fix of the erratum of
interface specification section 7.1, which release 1.1 made by an ECO. No
file of the tile changed, and the rebuilt tile is release 1.0's.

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

The spine's height is derived from the worst vertical cut of its own
gcells, away from the pin strips along the tile edges, measured on the top
of release 1.1 at global route (run spine-cut-1). The router spreads the
hops and configuration wires over M2, M4 and M6, and keeps them in a band
about 20 um wide along each tile edge. The worst cut, over the middle of a
tile, where half of each row's 921 hop bits have yet to reach the next tile
and half have left it, held 2,218 wires: 881 on M2, 840 on M4 and 566 on
M6. The mean cut held 1,459. After the rails and the via stacks under the
M7 straps, the free tracks are 25.93, 20.83 and 15.63 per um of height on
M2, M4 and M6, 62.39 together. At 70% of them the worst cut needs 50.79 um
of the spine's own gcells, and the two pin strips (each tile's pin band and
1.14 um beside it) add 2.28 um: 53.07 um, or 53.46 um in pairs of rows.

The die's height also sets where the M8 straps of the bump mesh fall
against the core's edges (section 6.1). The floorplan therefore takes the
nearest height, in pairs of rows, at which the first strap lies within a
strap gap of the core's edge, as long as the worst cut stays within 75% of
the free tracks: 51.30 um, at 72.5% by the measured cut. At the top's global
route the worst cut holds 2,182 wires, 70.5% of its free tracks, and no
gcell overflows (run spine-trial-3). Global route took a spine of 46.98 um,
78% at the worst cut, without overflow too (run spine-trial-2). A taller
spine for the hops' crosstalk was tried and left (section 7.8).

A hop's route zig-zags between layers near the crowded pin edges, so each
hop carries one ``BUFx12f`` at its middle, 10 um into the spine, which
keeps every tile input under its 320 ps slew limit. Each ``out_`` pin
therefore drives only the first leg to that repeater. Section 7 gives the
hops' delay by layer.

A channel between two tiles carries no cells, since the tiles' 5.4 um halo
cuts its rows, and no route outside the pin strips, where hops from one
tile's corner reach the next (run spine-cut-1). The tiles therefore stand
about a halo's height apart: 1.998 um on their 0.432 um placement step. The
left end carries the turns of the ingress and egress wires from the die's
left edge into the spine: the 289 ingress wires cross the spine's lower edge
there and the 284 egress wires its upper edge. On M3 and M5, at 60% of their
48.6 tracks per um, 289 wires need 9.9 um, so the left end is 10.8 um, with
rows for port buffers beside the tile halo.

Four rows run between each long die edge and its row of tiles, with the
tiles' 1.08 um halo beyond them. They hold the buffers of the tiles' scan
inputs, whose ports lie on the die edge under each tile's south pins.
Without these rows the buffers were legalized into the spine, and the scan
inputs crossed their tiles on M7 twice (run top-route-4).

The top's floorplan is given in the table below, beside release 1.1's.
Releases 1.3 and 1.4 keep release 1.2's.

=================== ======================== ========================
Item                Release 1.2              Release 1.1
=================== ======================== ========================
Die                 737.154 x 179.280 um     779.490 x 203.040 um
Die area            132,157 um2              158,268 um2
Spine               51.30 x 732.83 um        75.06 x 775.17 um
Tile pitch          181.008 um               189.648 um
Channels            1.998 um                 10.638 um
Left end            10.800 um                27.216 um
Bumps               15 x 4, 30 a rail        16 x 4, 32 a rail
=================== ======================== ========================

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
3.35 W/mm2 over its outline and 51 mA from each rail, and about 295 mW in
the array (runs top-route-4 and top-area-1). The bump array is 15 columns
by 4 rows on the 50 um pitch, centred on the die, so that both rails reach
each corner and edge, and a rail's 30 bumps each carry about 14 mA. Release
1.1's wider die had 16 columns and 32 bumps a rail.

Most of the current flows sideways. A tile spans almost four bump columns,
and its current comes from the bumps on both sides of it along M8, the only
horizontal layer of the mesh. M8 and M9 are therefore drawn at the kit's
widest strap, 2.0 um, and its 1.0 um spacing for long wide edges, so each
rail takes a third of each layer. M7 is limited to 0.544 um by the kit's
width table. Over the tiles it runs in VSS and VDD pairs every 2.7 um, with
one pair astride each tile's vertical centre line, and each crossing with a
tile's M6 strap carries a V6 array of 28 cuts. Over the spine and the rows
beside the tiles M7 runs every 10.8 um, joined to the cell rails by via
stacks. The table below gives the grid.

The M8 straps stand a quarter pitch off the bump centres, so that two straps
of a bump's rail lie under its pad, and the bumps are centred on the die,
so the die's height decides how far the first strap lies from the core's
edges. Where that leaves more than a strap gap, pdngen fills the room with
narrow pieces of both rails that break the spacing of wide metal, so the
floorplan chooses the spine's height where it does not (section 5.2), and
the grid stage stops on any piece narrower than the mesh.

========== ======== ============== ===========================================
Layer      Width    Pitch a rail   Joins
========== ======== ============== ===========================================
M7, tiles  0.544 um 2.7 um, pairs  tile M6 straps (V6, 28 cuts), M8
M7, spine  0.544 um 10.8 um        M1 and M2 rails (stacks), M8
M8         2.0 um   6.0 um         M7, M9
M9         2.0 um   6.0 um         M8, bumps (16 um pads)
========== ======== ============== ===========================================

The project's estimate of this grid (``make ir-estimate-array``, and
``make ir-estimate-floorplan`` before placement), with each tile's current
spread over its 715 stitches a rail, reads 0.74% on VDD and 0.75% on VSS at
floorplan on the die of release 1.2 (0.87% and 0.97% on release 1.1's).
Sign-off draws a tile's whole current at the middle of each of its M6
straps, on the tile's centre line, so the mesh must carry it sideways to
that line. The estimate with the current drawn that way reads 2.40% and
2.34% (2.41% and 2.46% on release 1.1's die), of which the mesh from the
bumps to M9 over the tile takes 13 to 14 mV, M7 about 1.5 mV and M6 about
2 mV. Sign-off reads 1.78% on VDD and 1.74% on VSS on the routed top (run top-area-1; 1.81% and 1.82% in release 1.1), so the
estimate stands above it, as it did on the earlier grids. With the tile's
0.24% the two levels come to 2.52% and 2.48% at 1.25 times the workload's
power.

7 Timing budget
===============

7.1 Speed grades
----------------

The array comes in two speed grades of one layout. The layout is closed
at the fast grade's period and signed off at both.

========= ========= ========== ==============================================
Grade     ``clk``   Frequency  Use
========= ========= ========== ==============================================
``g1200`` 833 ps    1.2 GHz    one 800GbE port at line rate with minimum
                               frames (84 bytes a frame with preamble and
                               gap: 1.19 Gpackets/s)
``g1062`` 941 ps    1.0625 GHz the grade of releases 1.0 to 1.2
========= ========= ========== ==============================================

Each grade is timed at SS, 0.63 V, 100 C, with 30 ps setup and 10 ps hold
uncertainty and 5% derates, with hold also checked at FF. The rest is the
same at both grades: ingress inputs arrive 425 ps after the clock and egress
outputs must leave 375 ps before it, so the ingress and egress registers sit
beside the left-edge pins; APB has 5 ns each way at 100 MHz, and shift runs
at 100 MHz. Latency is counted in cycles (8 a tile,
67 the array), one packet a cycle. The constraints take the grade's period
from ``CLK_PERIOD_PS``; sign-off sets it from the grade's settings, and make
sets it to the fast grade's for synthesis and the layout.

Ingress, egress and APB budgets count from the mean arrival of their clock
at the block's own registers, the tiles aside, not from the clock pin:
``clk`` arrives there 550.1 ps behind the ``clk`` pin at SS and 330.2 ps at
FF, and ``pclk`` 151.4 ps and 84.1 ps behind the ``pclk`` pin (release
1.4's layout, sign-off's parasitics, run handoff-sdc-1). The packet
buffer's registers must be clocked that much later than the block's
``clk`` pin, or its budgets must count the difference. The hand-off SDC
names at each corner the register clock pin nearest that mean as the
budgets' reference pin (integration notes, section 7).

7.2 Tile port budgets
---------------------

Both tiles of a hop are signed off alone against their own port delays,
so a hop closes whenever both pass only if the budgets of one hop add up to
the period less the setup uncertainty, counted once. The budgets are
therefore arrival times after the clock edge at the tile's registers (the
mean arrival), the same at both grades, and the tile's SDC turns them into
delays of the grade's period:

=================== ============ ============================ ================
Budget              Arrival      SDC delay                    At 833 / 941 ps
=================== ============ ============================ ================
``out_`` data at    220 ps       output max T - 30 - 220      583 / 691 ps
the pin
``in_``, ``cfg_``,  470 ps       input max 470                470 / 470 ps
``rst_n`` latest
hop wire and skew   250 ps       (470 - 220)
register behind an  T - 30 - 470                              333 / 441 ps
input
=================== ============ ============================ ================

The sum is 220 + 250 + (T - 30 - 470) = T - 30. The timer takes the 30 ps
from every setup check, the output's too. The output delay gives it back,
so that the ``out_`` check reads the arrival against 220 ps itself, and the
uncertainty is spent once, at the register behind the input. Release 1.2's
700 ps on ``out_`` and 500 ps on ``in_`` left 211 ps for the output and
289 ps for the hop; held as delays at 833 ps, they would have left the
output 103 ps.

7.3 Path classes
----------------

Each class of ``clk`` path, its slack on release 1.2's layout at 941 ps
(run release-1.2 and its flat timing; the tile's input classes from ``make
tile-port-slack`` on release 1.2's routed tile, run grade-budget-1), the
same delays at 833 ps, and the target at 833 ps. The flat worst path comes
first. A class named as an arrival or a delay is counted from the mean
clock arrival of its level's registers.

============================== ======================= ========== ===============================
Class                          Release 1.2 at 941 ps   Same at    Target at 833 ps
                                                       833 ps
============================== ======================= ========== ===============================
flat worst (tile 1, ALU        +48.7 ps                -59.3 ps   >= 0 flat, both grades
``operand_b`` to
``execute_result``)
inside the tile, register to   +48.7 ps (same path)    -59.3 ps   >= 0 in the tile's sign-off,
register                                                          with 4 ps of flow margin
tile ``out_``                  arrival 170 ps (+41.0   170 ps     arrival <= 220 ps
                               against 700 ps)
tile ``in_``                   290 ps from the pin     290 ps     <= 333 ps
tile ``cfg_``                  325 ps from the pin     325 ps     <= 333 ps
tile ``rst_n``                 293 ps from the pin     293 ps     <= 333 ps
hop wire and skew              206.2 ps (197.2 pin to  206.2 ps   <= 250 ps (``make hop-delay``)
                               pin, 9.0 skew)
hop, flat                      +257.6 ps               +149.6 ps  >= 0 flat
ingress into tile 0            +494.4 ps flat          +386.4 ps  >= 0 flat
tile 3 through the row         +606.2 / +400.3 ps      +498.2 /   >= 0 flat
crossing into tile 4           flat                    +292.3 ps
tile 7 into egress             +254.0 ps flat          +146.0 ps  >= 0 flat
configuration stages into      +150.7 ps flat (tile 4) +42.7 ps   >= 0 flat
each tile
reset stages into each tile    +139.6 ps flat (tile 4) +31.6 ps   >= 0 flat
top's own paths                +59.9 ps (the carry of  -48.1 ps   >= 0 in the top's sign-off
                               a 64-bit verdict
                               counter)
clk and pclk crossings         +531.8 ps against       +423.8 ps  >= 0 against 833 ps
                               941 ps                  against
                                                       833 ps
============================== ======================= ========== ===============================

The configuration and reset wires reached tile 4 late in release 1.2 (518
and 465 ps after the edge at 941 ps) but ended on short paths inside it;
flat timing, not the tile's budget, judges them.

Release 1.3 at 833 ps (runs tile-grade-1 and grade-signoff-1): flat worst
+33.2 ps, an ingress input; inside a tile +44.4 ps flat and +51.2 ps in the
tile's sign-off; ``out_`` arrival 170.5 ps (+49.5 ps); from the pin, ``in_``
262 ps, ``cfg_`` 283 ps and ``rst_n`` 276 ps (``make tile-port-slack``);
hop wire and skew at most 190.0 ps; flat hops at least +192.7 ps between
tiles, +313.5 ps from the row crossing, +418.8 ps from ingress and +184.1
ps into egress; configuration into the tiles at least +122.5 ps and reset
+233.6 ps; the top's own registers +88.7 ps flat; crossings +434.5 ps
against 833 ps.

7.4 Crossings
-------------

Every path between ``clk`` and ``pclk`` is bounded by one period of the
faster clock, counted without the trees, so the bound is 833 ps at the
fast grade and 941 ps at the other. Sign-off checks each crossing against
it at each grade.

7.5 Threshold plan
------------------

Synthesis maps to RVT and LVT cells, and the clock trees are LVT in the tile
and RVT at the top. The layout's repair is offered SLVT beside them: timing
repair swaps cells on failing paths, and design repair may buffer long or
heavily loaded wires with SLVT buffers; no level is mapped to SLVT as a
whole. SLVT stays at most 25% of each level's cells, counted by ``make
targets`` (fillers and decaps apart): 5.3% of the tile's and 5.0% of the
top's in release 1.3 (runs tile-grade-1 and top-grade-1).

7.6 Hops
--------

A tile-to-tile hop runs from the output rank of one tile over one tile
pitch of spine (181 um) plus two legs to its track, up to about 250 um, to
the first rank of the next. The router runs hops on M2, M4 and M6, and M2
has 46 ohm/um against 20 on M4, so a 113 um half hop has about 5.2 kohm on
M2 against 2.3 kohm on M4; a lower spine puts more hops on M2. ``make
hop-delay`` gives each hop's delay at SS from the tile's ``out_`` pin to the
next tile's ``in_`` pin, through its middle repeater, by the layer that
holds most of its length, and the skew between the two tiles' clock pins.
The margin is 250 ps less both. On the routed top of release 1.3, with
extracted wires (``make hop-delay-routed``, run grade-signoff-1), the
figures are given in the table below; release 1.2's routed top kept at
least 83.1 ps of its 289 ps budget (run top-area-1), and each of its trials
at global route is in runs spine-cut-1 and spine-trial-1 to -3.

====== ====== =========== =========== =========== ======== ==========
Layer  Hops   Wire mean   Wire max    Pin to pin  Skew     Margin
              ps          ps          max ps      max ps   min ps
====== ====== =========== =========== =========== ======== ==========
M2     2,218  71.6        119.4       184.4       5.6      63.6
M4     2,112  70.6        118.5       181.6       5.6      72.4
M6     1,196  69.7        110.9       174.4       5.6      73.6
====== ====== =========== =========== =========== ======== ==========

At the top each hop carries a ``BUFx12f`` at its middle (section 5.2), so
an ``out_`` pin drives only the first leg and the repeater's input: at most
35.9 fF, and 26.9 fF on average, over the 5,526 legs of the top of run
xtalk-trial-5 (a spine 11.88 um taller than release 1.4's, so its legs are
at least as long). The tile is signed off before the top is routed, so
its SDC loads each ``out_`` pin with a whole hop and no repeater, 48.6 fF:
250 um of M4 at 0.1894 fF/um (47.4 fF, the highest capacitance per um of
the routing layers) and 1.2 fF for the next tile's ``in_`` pin. That load
bounds every leg that the floorplan gives a pin, by 12.7 fF at the worst
one, and the tile's ``out_`` arrival holds for any of them. The floorplan puts a BUFx12f buffer at every ``out_`` pin
and a BUFx2 buffer at every ``in_`` pin, so each pin has one strong driver or
one light load. The output minimum is -15 ps: with the 10 ps hold uncertainty
and at least 24 ps of hop wire at FF (180 um of M7, the layer of least
delay), it covers 40 ps of clock skew between tiles, which the top's clock
tree must therefore keep.

7.7 Crosstalk
-------------

Crosstalk is timed by the layout tool's timer, which moves a late edge at
SS and an early edge at FF by the net's couplings and by the timing windows
of the neighbours that switch with it. Its fitted terms (the factor on late
data, stacked inputs, floors and weights by arc) are off in every reading.
The delta of a class is the difference between two readings of one session
that differ only in the crosstalk terms, with clock reconvergence credit
taken on equal transitions in both; a class timed in one reading and not in
the other fails the analysis, and none did. Each level is read alone on its
routed database, from which the timer takes every net's neighbours, with
parasitics extracted with their couplings kept by pairs (couplings under
0.1 fF grounded). The flat reading has both levels' netlists and coupled
parasitics but no layout, so the timer estimates the neighbours there.
``make xtalk`` runs every reading at both grades, in both modes, at SS for
setup and FF for hold, and gives them as figures. Its verdict is the bound
at each coupling's own factor below (the check of record), and it also
fails on parasitics without couplings and on a reading that gives no
report.

The target of every class is a slack of at least 0 with crosstalk, at both
grades, in both modes, at each level and flat. The port budgets of
section 7.2 stay, so a hop's crosstalk is spent inside its 250 ps. Release 1.3's
classes at 833 ps (run xtalk-budget-1) are given in the table below, with
the fix of each class that fails.

====================== ========= ========= ======== ======================================
Class (func, g1200)    Without   With      Delta    Fix
                       ps        ps        ps
====================== ========= ========= ======== ======================================
tile, register to      +53.0     -81.7     -134.7   the tile's layout steps time crosstalk,
register (SS)                                       so that repair closes with it, within
                                                    the area budget of section 7.9
tile, ``in_`` (SS)     +71.3     -70.6     -141.8   as above
tile, ``cfg_`` (SS)    +49.9     -10.6     -60.4    as above
tile, ``out_`` (SS)    +25.7     -13.4     -39.1    as above
tile, ``in_`` (FF)     +10.2     -4.7      -14.9    hold repair under crosstalk, with no
                                                    margin of its own for it
tile, ``cfg_`` (FF)    +10.4     -5.8      -16.2    as above
top, hops (SS)         +195.0    -6.8      -201.8   tracks (section 7.8), then the hops'
                                                    drive
top, top to tiles (SS) +122.8    -36.7     -159.5   tracks
top, own registers     +88.7     -107.3    -195.9   tracks; repair under crosstalk
(SS)
top, inputs (SS)       +33.2     -129.3    -162.5   repair under crosstalk
top, outputs (SS)      +61.3     -110.0    -171.3   repair under crosstalk
top, inputs (FF)       +20.6     -1.2      -21.7    hold repair under crosstalk
flat, worst (SS)       +33.2     -157.1    -190.3   both levels' fixes
flat, worst (FF)       +6.4      +2.5      -3.9     none
====================== ========= ========= ======== ======================================

Release 1.4's layout (run xtalk-trial-8) reads as follows with crosstalk.
The tile passes in both modes at both grades: setup at least +2.1 ps
(``in_``) and hold at least +2.9 ps (``in_`` at FF). At ``g1200`` the top
alone misses on its hops (-91.4 ps), on the paths into the tiles (-135.0
ps), between its own registers (-237.1 ps), on its inputs (-136.1 ps setup,
-11.4 ps hold) and outputs (-82.9 ps), and flat it misses by -188.3 ps of
setup and -0.6 ps of hold; at ``g1062`` the top misses between its own
registers (-65.6 ps) and on its inputs' hold (-11.4 ps), and flat by -26.5
and -0.6 ps. These stay open with their causes (section 7.8 and runs
xtalk-trial-1 to -8).

The independent bound on the same layout (run xtalk-bound-2: sign-off's
extraction in the open timer, and flat in the layout tool's plain timer,
every coupling doubled for setup and removed for hold) passes the tile at both grades and in both modes (setup +22.2
ps at ``g1200``, hold +1.1 ps) and every hop (+94.6 ps alone, +41.9 ps
flat), and leaves the top with 19 setup endpoints under 0 at ``g1200``
(51 with the coupling to the tiles' metal) and 3 hold endpoints at both
grades: a functional-mode scan link across the die (-91.0 ps), inputs from
``in_window`` behind their hold cells (-18.0 ps; -29.1 ps with the
tiles' metal), ``cfg_wdata[28]`` into tile 4 (-7.9 ps, -29.0 ps flat) and,
for hold, ``in_length`` (-3.3 ps, -4.5 ps flat). At ``g1062`` every setup
run of the bound passes (+17.0 ps). Against the hop budget of 250 ps, the
worst margins at a doubling are -47.5 ps on M2, -22.8 ps on M4 and +12.1
ps on M6; the tiles' port slack carries the rest.

An ECO that repaired the routed top against the bound itself (runs
xtalk-trial-9 and -10) closed it at a doubling (+1.9 ps at ``g1200``) but
not with the tiles' metal added (-11.7 ps on 19 ``in_window`` inputs), and
left the ``in_length`` holds as they were: these inputs carry a length
buffer and hold cells behind the 425 ps input delay, and leave no window
common to setup with couplings doubled and hold with them removed. Its
stage was retired once run xtalk-corr-1 showed that it read the layout
tool's extraction, which gives ``in_length[7]`` 12.4 ps more hold than
sign-off's. Release 1.4 keeps trial-8's layout.

The timer's crosstalk terms leave every clock arrival unchanged (0.0 ps at
each register at both levels). The clock trees are therefore bounded apart
from it: with every coupling of sign-off's extraction counted twice, the
tile's mean insertion at SS moves from 186.1 to 199.9 ps and its spread
from 14.3 to 20.7 ps (run xtalk-budget-1). Every clock net above the leaves
carries the tree builder's rule of twice the spacing at both levels, and the
leaves the glitch rule of section 7.10; ``make clock-rules`` fails on a net
above the leaves without a rule.

The analysis's error is read from three comparisons on release 1.3's
layouts (run xtalk-budget-1):

- On the routed tile, the flat reading's estimate of the neighbours gives
  -97.4 ps where the reading on the layout gives -81.7 ps, 15.7 ps more
  pessimistic. Inside the flat array the same paths read up to 75 ps worse
  again, so the flat reading with crosstalk is a pessimistic one.
- The open timer on sign-off's own extraction, with every coupling counted
  twice for setup and none for hold, bounds the release 1.3 tile at -38.3 ps
  of setup (delta -87.8 ps) and -5.7 ps of hold (-11.7 ps), against the
  tool's -81.7 ps (-134.7 ps) and -5.8 ps (-12.2 ps). The tool's setup delta
  exceeds a full doubling of every coupling by about half, and its hold
  delta equals dropping them.
- On the top, the tool's delta on the hops is -201.8 ps against -82.5 ps
  at a doubling of every coupling, at which every hop keeps at least +137.7
  ps of setup; measured against the 250 ps hop budget, the worst margin
  falls from 78.4 to 0.1 ps (M2), and to -1.9 ps with the coupling to the
  tiles' own metal that neither extraction sees.
- On release 1.4's layout (run xtalk-bound-2), the terms add 46 to 52 ps
  at SS to every last wire into a register or a tile at the top that
  couples to nothing (3,402 wires, 51.2 ps on average, 72.4 ps at most),
  and 5.4 ps on average in the tile (10,140 wires); they add nothing at
  FF. A wire without coupling cannot be slowed by a neighbour, so every
  class of the top reads about 50 ps worse with the terms than crosstalk
  on its wires makes it.

The terms were then judged against what coupling can cause (run
xtalk-terms-1, ``make xtalk-terms``). On release 1.4's layouts the top's
3,402 last wires into registers and tiles that couple to nothing in the
extraction with pairs gain 51.2 ps on average. With every coupling
extracted (threshold 0), their coupling can push them by 4.9 ps on average
(3 x (driver and wire resistance) x coupling); 3,400 of them exceed that
limit, by 46.4 ps on average, and the 102 that couple to nothing at all
gain 47.7 ps. With every other net's routed wires and guides removed from
a copy of the database, the terms move by -2.2 to +2.0 ps at the top and
not at all in the tile. The term follows the level (an offset of about 48
ps at the top and 5 ps in the tile on every last wire) and the wire's
share of its net's capacitance (about 20 ps more at the top on wires that
are nearly all of their net), and neither the neighbours nor their timing
windows. It is therefore an error of the timer's model and not crosstalk,
at both levels, so the terms' readings are figures, the bound below is the
verdict, and the layout tool's crosstalk repair is not used at the top.

Check of record
~~~~~~~~~~~~~~~

The check of record is the open timer on sign-off's extraction with each
coupling grounded at a factor of its own (``make xtalk-bound-record``,
``scripts/spef_coupling.py --windows``). The factor of a victim net is the
multiplier k on its coupling for which the net, with k times its coupling
grounded and its neighbours quiet, has the delay that it has from its
driver's input to its receiver's input with every neighbour switching.
Setup takes the neighbours switching against the victim at SS, aligned for
the largest delay, and hold takes them switching the same way at FF,
aligned for the smallest. The factor depends on the victim's class and on
the ratio of the neighbour's slew to the victim's, both at the driver pin
from 10 to 90%, and is taken from a table built by circuit simulation of
each class's driver, wire and receiver with the kit's transistor models
(``make xtalk-factor``, ``scripts/xtalk_factor.tsv``, run xtalk-factor-1).
Two equal wires with an equal, aligned opposite edge must give 2, which the
simulation checks first (1.994 on average over both edges). The classes
are given in the table below with their typical wire in release 1.4's
layout.

================ ========================== ======== =======
Class            Driver to receiver         Length   Coupled
================ ========================== ======== =======
top_hop_m2       BUFx12f to BUFx12f         115.8 um 0.62
top_hop_m4       BUFx12f to BUFx12f         117.9 um 0.67
top_hop_m6       BUFx12f to BUFx12f         121.0 um 0.67
top_tile_in      BUFx12f to tile BUFx2      118.9 um 0.66
top_reg_d        HB1xp67 to SDFHx1 D        30.7 um  0.71
top_clock        BUFx12f to 8 SDFHx1 CLK    42.3 um  0.28
tile_reg_d       INVx1 to SDFHx1 D          17.0 um  0.61
tile_clock       BUFx6f_L to 24 SDFHx1 CLK  39.2 um  0.26
================ ========================== ======== =======

The factors by slew ratio are given in the table below. A dash is a ratio
that the class does not reach.

================ ====== ====== ====== ====== ====== ====== ====== ====== ======
Class, check     0.25   0.35   0.5    0.71   1      1.41   2      2.83   4
================ ====== ====== ====== ====== ====== ====== ====== ====== ======
top_hop_m2, SS   \-     2.56   2.50   2.42   2.36   2.30   2.19   2.06   1.93
top_hop_m4, SS   \-     2.77   2.65   2.50   2.33   2.18   2.00   1.83   1.59
top_hop_m6, SS   \-     2.75   2.57   2.44   2.27   2.10   1.88   1.66   1.44
top_tile_in, SS  \-     2.82   2.72   2.58   2.44   2.32   2.10   1.89   1.64
top_reg_d, SS    \-     \-     3.05   2.72   2.46   2.20   1.80   1.42   1.18
top_clock, SS    \-     \-     2.37   2.24   2.14   2.01   1.85   1.67   1.49
tile_reg_d, SS   \-     \-     2.89   2.75   2.56   2.33   1.98   1.65   1.41
tile_clock, SS   2.38   2.35   2.28   2.19   2.07   1.95   1.80   1.65   1.49
top_hop_m2, FF   \-     \-     0.02   0.03   0.03   0.04   0.05   0.06   0.07
top_hop_m4, FF   \-     0.01   0.01   0.01   0.02   0.03   0.04   0.06   0.09
top_hop_m6, FF   \-     -0.01  0.00   0.01   0.03   0.04   0.06   0.09   0.12
top_tile_in, FF  \-     \-     -0.00  0.01   0.01   0.02   0.03   0.05   0.07
top_reg_d, FF    -0.51  -0.42  -0.32  -0.21  -0.11  0.01   0.14   0.24   0.33
top_clock, FF    \-     \-     -0.12  -0.07  -0.03  0.04   0.12   0.20   0.32
tile_reg_d, FF   \-     -0.79  -0.62  -0.47  -0.36  -0.21  -0.06  0.10   0.26
tile_clock, FF   -0.13  -0.10  -0.08  -0.04  -0.01  0.07   0.16   0.26   0.38
================ ====== ====== ====== ====== ====== ====== ====== ====== ======

Each coupling is grounded on each side at that side's factor, from the
victim's class and the two nets' slews in the timer at the corner of the
reading: opposite for late edges, the same way for early ones. Every
class's factor falls with the ratio against the victim and rises with it
the same way, so a ratio above the table's range takes the value at its
end, and one below takes 3 (opposite) or -1 (same way). A net that the
level's timer does not assign to a class (hops by their main layer, wires
into a tile, clock nets of the tree, every other net as a register D wire)
also takes 3 or -1, and a net with no arrival in the mode is held by its
case analysis (``scan_en`` and its fanout) and counts as quiet, at 1. A
node whose grounded capacitance would fall below 0 is held at 0. At the
top the coupling to the tiles' own metal under its wires, which sign-off's
extraction leaves out, is added on the late copy at 3.

Clock trees are read so that crosstalk on their common part earns no
reconvergence credit for setup, since launch and capture are a period
apart and the trunks' neighbours switch differently from cycle to cycle.
Setup at SS reads late edges (launch clock and data) on the opposite copy
and early ones (capture clock) on the same-way copy, with the timer's own
credit off, and each path gets back the credit of the last tree pin that
its launch and capture clocks share, read without crosstalk on sign-off's
file as it stands (late less early arrival there). Hold at FF, on one
edge, keeps the timer's whole credit, with early edges on the same-way
copy and late ones on the opposite copy. A clock net keeps a coupling at 1
only where the aggressor's switching window (earliest to latest arrival at
the corner, widened by both slews, in any cycle) cannot meet the net's
rising edge, and couplings between two clock nets count as the same way.
The check passes at a level when setup and hold are at least 0 at both
grades in both modes, and at the top when every hop also stays within 250
ps. Flat timing under the check of record is not yet read.

7.8 Spine tracks
----------------

Crosstalk on the hops grows with the crowding of the spine, so the tracks
that the spine can give are derived first. The free tracks per um of the
spine's own gcells are 25.93 on M2, 20.83 on M4 and 15.63 on M6, 62.39
together. At 51.30 um the own gcells are 49.59 um tall and hold 3,093 free
tracks at the worst cut; the floorplan's ceiling of 75% is 2,320 wires,
and release 1.3's worst cut held 2,182 (70.5%), so about 140 tracks were
left to give. The die goal of 142,000 um2 allows a die up to 192.6 um tall
on the 737.15 um width, 13.4 um more than release 1.3's. The next height at
which the bump mesh lies whole is 63.18 um, 11.88 um more (die 737.15 x
191.16 um, 140,914 um2), with 3,839 free tracks at the worst cut: 746 more,
or 559 more wires at 75%. Moving the worst cut's 880 M2 wires onto M4 and
M6 would take 2,278 wires on 36.44 tracks per um, 85.6 um of spine at 75%,
beyond the die goal, so only the height can be spent. At 63.18 um the
worst cut held 2,205 wires, 57.4% of its free tracks, against 2,246 and
72.6% at 51.30 um (runs xtalk-trial-5 and -4), and the hops' crosstalk fell
from -270.8 to -200.9 ps. The bumps are centred on the die, though, so the
taller die moves their rows 5.94 um further from each long edge, and the
cells in the rows below the bottom tiles read 2.80% of VDD drop against
the top's share of 2.1% (run xtalk-trial-7). The drop budget therefore
leaves no height to give, and release 1.4 keeps the spine at 51.30 um.

7.9 Tile area budget
--------------------

The tile's outline is fixed, and its utilization, counted on the routed
tile with every placed cell but fill and decap, must stay at most 52% of its
10,298 um2 core: 5,355 um2. Release 1.3's routed tile held 5,338 um2
(51.84%), 17 um2 below it. One size step on the 921 ``out_`` drivers alone
(``BUFx12f`` to ``BUFx16f``) would add 54 um2. The hold buffers of the scan
links were 3,605 ``BUFx2`` and 1,129 ``BUFx4``, 378 um2; the kit's RVT delay
cells give the same delay in about half the area, and release 1.4's 5,158
hold cells take 326 um2. With that room, the tile's repair under crosstalk
closed it at 5,301 um2 (51.48% on the routed tile, runs xtalk-trial-7 and
-8), and its port cells were not touched.

7.10 Glitch threshold
---------------------

A glitch is captured on the clock trees of ``clk`` and ``pclk`` (gated
clocks included), on the inputs of the reset synchronizers, on ``scan_en``,
on the ``ENA`` and ``SE`` inputs of the clock gates and on the configuration
write strobes (``cfg_we`` of each tile and the request into the handshake's
synchronizer). A quiet victim with capacitance ``Cg`` to quiet nodes (wire,
pins) and ``Cc`` to aggressors that swing the full supply moves by at most
``VDD * Cc / (Cc + Cg)`` when its holding driver is ignored. The glitch must
stay inside the static noise margin of the receiving gate, so the largest
share of a net's whole capacitance that couples to switching nets is the
smallest noise margin over ``VDD``.

The margins are taken at SS (0.63 V, 100 C) from DC transfer curves of the
kit's transistor netlists, where ``VIL`` and ``VIH`` are the inputs at a
gain of -1. The results are given in the table below, in mV. The clock
inputs of ``SDFHx1`` and ``ICGx1`` and the ``SE`` input of ``SDFHx1`` are
inverters with the fin ratio of ``INVx1`` and give the same values; the
``ENA`` input of the clock gate drives a NOR with ``SE``, whose series
p-channel pair lowers its switching point.

=================== ======= ===== ===== ===== ===== ===== =====
Receiver            Flavour VIL   VIH   VOL   VOH   NML   NMH
=================== ======= ===== ===== ===== ===== ===== =====
``INVx1`` ``A``     RVT     286   355   27    603   259   248
``INVx1`` ``A``     LVT     258   352   40    594   218   242
``INVx1`` ``A``     SLVT    232   355   56    582   176   227
``ICGx1`` ``ENA``   RVT     279   349   28    602   251   253
``ICGx1`` ``ENA``   LVT     243   337   42    593   202   256
``ICGx1`` ``ENA``   SLVT    206   326   59    584   147   257
``ICGx1`` ``SE``    SLVT    209   347   57    582   152   235
=================== ======= ===== ===== ===== ===== ===== =====

The smallest margin is 147 mV, at ``ENA`` of an SLVT clock gate, so the
threshold is 147 / 630 = 0.234 of a net's capacitance (wire and pins;
supply and tie nets count as quiet). The bound is conservative because the
driver holds the victim: with an ``INVx1`` holding it and a 10 ps aggressor
edge, the glitch reaches 147 mV only at a share of 0.28 to 0.29 on a 10 fF
net and 0.75 to 0.94 on a 1 fF net. ``make glitch`` screens every such net
of both levels against the threshold. The layout routes all of them at
twice the layers' own spacing, which took the nets over the threshold
from 54 in the tile and 139 at the top on release 1.3 (some of the top's
counted in two classes) to 4 and 71 (run xtalk-trial-8). Three times the
spacing took more from the hops' crosstalk than it gave (run
xtalk-trial-6).

The screen ignores the holding driver, so every net over the threshold is
then judged by circuit simulation (``make glitch``). The net's extracted RC
is simulated with the kit's SS transistor models at 0.63 V and 100 C, with
every coupling capacitance taken to its aggressor's node and couplings to
supply and tie nets grounded. The holding driver is simulated as its whole
cell in every input state that holds its output, and every receiving cell
whole, with its other inputs low. All aggressors switch the same way at
once, each at the steepest slope that the open timer gives its pins at FF
(0.8 x 0.77 V over its slew), up to the SS supply. The peak at each
receiver's input, above a held low level or below a held high level, must
stay within the receiver's NML or NMH of the table above, and a receiver
outside the table is held to the smallest margins (147 and 227 mV). The
driver holds weakest at SS and the FF edges are the fastest, so the
judgement bounds the glitch. ``make glitch`` fails on a net that fails
the judgement, and on a screen or simulation that cannot run.

On release 1.4's layout the tile's 4 nets and 52 of the top's 55 nets over
the screen pass (run glitch-judge-1). The three that fail are given in the
table below with their mends, all held high, where the p-channel hold is
weakest.

===================== ============== ========= ============== ================================
Net                   Class          Driver    Peak / NMH mV  Mend
===================== ============== ========= ============== ================================
``clknet_9_0__f_clk`` clock          BUFx12f   253.8 / 248    shield or space the trunk beside
                                                              ``net29360`` (194.5 mV)
``net31374``          ``scan_en``    BUFx3     271.6 / 248    BUFx5 (226.3 mV) or BUFx6f
``net34702``          ``scan_en``    BUFx3     246.6 / 242    BUFx4 (206.4 mV)
===================== ============== ========= ============== ================================

The top's flow now makes these mends at their causes. Every buffer or
inverter weaker than x5 that holds a ``scan_en`` or clock gate enable net
takes the x5 cell, the trunks of the clock and ``scan_en`` trees (nets
that drive no register) take three times the spacing, and the top's clock
leaves go without the glitch rule, which cost the top's own registers 28
ps and its hops about 20 ps (runs top-regression-1 and glitch-trial-1).
On the trial layout the three nets above pass, and two others fail: a
``scan_en`` net that drives leaf buffers and clock gates
(``scan_en_net_2_16``, 301.9 of 248 mV, which no driver up to BUFx24
mends) and a clock gate's enable net held by INVx5 (``_11522_``, 180.0
of 147 mV, mended by INVx11). Both couple to hop wires that cross them,
which wider spacing does not move.

7.11 Scan links
---------------

A scan link is the wire from one element of a chain to the next: from a
``scan_in`` pin to the first flip-flop's SI, from each flip-flop's QN to the
next SI, and from the last QN to ``scan_out``. Its length is the Manhattan
distance between those pins in the placed or routed layout. No link may be
longer than 200 um at either level, and ``make scan-tile`` and ``make
scan-array`` check every link of the layout that they simulate before they
simulate it.

In shift mode a link is a hold path at 100 MHz, and a longer link only adds
delay, so hold sets no upper bound. In functional mode SI is timed like any
other register input, so a link is a setup path at 833 ps, and setup bounds
its length. The rates below were measured on release 1.4's routed top at SS,
and with every coupling doubled (runs release-1.4 and xtalk-bound-2).

=============================================== ==================================
Figure                                          Value
=============================================== ==================================
Setup slack of links under 5 um                 +470 ps worst, +662 ps median
Repaired link of 399 to 480 um (11 to 22 cells) 1.0 to 1.34 ps/um
Link of 100 to 190 um between configuration     up to 2.5 ps/um
ranks, clock skew included
Added with every coupling doubled               0.39 ps/um
=============================================== ==================================

The fixed part of a link (clock to QN, the SI setup and the 30 ps
uncertainty) takes about 171 ps at the median, which leaves about 662 ps for
its wire. At 1.73 ps/um under the bound a 200 um link takes 346 ps and keeps
about +316 ps, and at the steepest rate, 2.9 ps/um, it still keeps about +84
ps. The limit must also let a chain bridge the widest stretch of the spine
without flip-flops, about 150 um between configuration ranks, and no link can
then reach from the left end to the row crossing, more than 400 um away. The
tile's longest link is 47.3 um, and 12.0 um between flip-flops.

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
