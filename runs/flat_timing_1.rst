.. ======================================================================
.. flat_timing_1.rst: both levels timed flat before the top is routed
.. ======================================================================

============================================
Run flat-timing-1: Both Levels Timed Flat
============================================

1 Run
=====

Sign-off times the top with the tile's Liberty view, which hides the paths
inside each tile and cannot tell whether the budgets of the two levels
agree. This run times the top's netlist with all eight tile copies linked
as the routed tile netlist, each copy with its own SPEF, in both modes at
SS and FF, one corner a session. It was made with ``make flat-timing-all``
(``scripts/flat_timing.mk``) on the work tree over commit 9ebebf6, with 4
threads.

The top was not yet routed. Its netlist and wires therefore come from its
global-route database (``build/bpf_array/5_1_grt.odb``) with estimated
parasitics, while the tiles carry the extracted SPEF of their hand-off
views. The top's estimate does not change with the corner, and the tile's
SS and FF SPEF files come from the same extraction rules. Every figure
below is therefore an estimate for the top's own nets.

Only the top's SDC is read. Its port budgets count from the mean clock
arrival of the top's own registers, as at sign-off where the tiles are
blocks. Over all registers of the flat design the mean would fall among
the tiles' registers, and the ports' slack would differ from sign-off's.

2 Results
=========

The design links as 567,382 cells. Every driver with a load has
parasitics, and every one of the tile's 33,374 nets with a port or two
pins is found in each copy's SPEF. Thirteen drivers have neither
parasitics nor a load (``scan_in[192]`` to ``scan_in[200]``, whose chains
are not stitched yet, and four dangling repair buffers). The worst paths
of each run are given in the table below.

======== ======= ============= ================================================ ======= ====================================================== ========
Mode     Corner  Setup (ps)    Setup path                                       Hold    Hold path                                              Result
======== ======= ============= ================================================ ======= ====================================================== ========
func     SS      +16.8         ``in_valid`` to ``u_cfg_distribute`` strobe      +12.2   ``apb_wdata[4]`` to ``u_cfg_sync.held_data[36]``       pass
func     FF      +223.4        ``in_valid`` to ``u_cfg_distribute`` strobe      -17.0   ``scan_in[101]`` to a scan flop of tile 4              fail
shift    SS      +4,129.0      ``apb_addr[8]`` to ``u_apb.apb_rdata[18]``       +12.2   ``apb_wdata[4]`` to ``u_cfg_sync.held_data[36]``       pass
shift    FF      +4,562.9      ``apb_addr[8]`` to ``u_apb.apb_rdata[18]``       -17.0   ``scan_in[101]`` to a scan flop of tile 4              fail
======== ======= ============= ================================================ ======= ====================================================== ========

Each run took 24 to 28 s and 1.9 GB, and the top's estimate about 1 s
before them.

The FF runs fail on hold from the top's scan inputs. In the shift run at
FF, 69 endpoints miss, each the first flop of a tile's chain on ``SI``, by
up to 17.0 ps.
No cell of the top stands between the port and the tile, so the tile's own
hold buffers alone set the delay. The port's data counts from the top's
registers, while tile 4 is clocked about 60 ps later, as these lines of
the report show.

.. code-block:: text

      0.0  374.0 v input external delay
     16.6  391.4 v g_tile[4].u_tile/hold7831/Y (BUFx4_ASAP7_75t_R)
     12.0  436.2 v g_tile[4].u_tile/hold7937/Y (BUFx2_ASAP7_75t_R)
      0.0  433.1   clock network delay (propagated)
     10.1  453.2   library hold time
                -17.0   slack (VIOLATED)

3 Hops
======

Every hop between tiles, and from the spine registers into each tile,
meets setup and hold in all four runs. The worst of each kind are given
in the table below.

=========================== ==================== ===================== ==================== =====================
Hops                        Setup SS (ps)        Hold SS (ps)          Setup FF (ps)        Hold FF (ps)
=========================== ==================== ===================== ==================== =====================
Snapshot chain (10 hops)    +53.4 (5 to 6)       +51.3 (7 to egress)   +330.5 (5 to 6)      +27.4 (7 to egress)
Configuration (8 tiles)     +111.5 (tile 4)      +170.2 (tile 6)       +493.6 (tile 5)      +68.4 (tile 6)
Reset (8 tiles)             +94.5 (tile 5)       +243.8 (tile 0)       +473.9 (tile 5)      +111.4 (tile 0)
=========================== ==================== ===================== ==================== =====================

Column 0 (tiles 0 and 7) takes its configuration data straight from
``u_cfg_sync``, and the other columns from the ranks of
``u_cfg_distribute``. The configuration hops are therefore launched from
any register outside the tile, and the report names the module.

4 Hops against the tile budgets
===============================

The tile's SDC gives 700 ps of output delay on ``out_*`` and 500 ps of
input delay on ``in_*``, ``cfg_*`` and ``rst_n``. Each tile therefore
owns 241 ps after its mean clock arrival to drive an output and may see
an input arrive 500 ps after it. On the worst setup path of each hop the
report gives both arrivals at the tile pins (out and in) and the time
between them (spine). The hops between tiles at SS are given in the
table below.

==================== =========== ========== ========== ========== ===========
Hop                  Setup (ps)  Out (ps)   Spine (ps) In (ps)    Hold (ps)
==================== =========== ========== ========== ========== ===========
tile 0 to tile 1     +90.3       291.3      321.1      619.3      +315.8
tile 1 to tile 2     +77.4       220.2      318.4      518.2      +265.8
tile 2 to tile 3     +92.5       251.6      303.9      556.8      +282.5
tile 4 to tile 5     +85.4       298.0      320.1      615.8      +303.7
tile 5 to tile 6     +53.4       245.8      344.4      599.6      +304.8
tile 6 to tile 7     +85.0       234.1      345.1      574.4      +262.5
==================== =========== ========== ========== ========== ===========

At SS, four tile outputs arrive later than their 241 ps budget and all six
inputs later than 500 ps, because the spine takes 304 to 345 ps. The tile
was closed with a load of 5 fF on each output. On the hop from tile 0 to
tile 1 the output's INVx1 drives 39.4 fF with a slew of 509 ps, and the
input buffer of tile 1 then sees 425 ps. Every hop still meets setup, because the first rank of a tile
takes its inputs through one buffer and uses little of its share. The
configuration inputs of tiles 2, 3 and 4 also arrive after 500 ps (519 to
587 ps). At FF every arrival is within its budget (outputs 76 to 111 ps,
inputs at most 411 ps).

5 Checks of the script
======================

The run must end non-zero on negative slack, a missing input, a net
without parasitics or a report line that it cannot read. Each was seen to
fail on a bad input, as given in the table below. The first three ran
the script on copies in ``build/flat/bad``.

=============================================================== ===================================================================
Bad input                                                       Result
=============================================================== ===================================================================
SPEF of tile 3 left out of the list                             exit 1, ``missing build/flat/bad/none.spef``
SPEF of tile 5 without the net ``in_valid``                     exit 1, ``tile 5: 1 nets missing from ... (in_valid)``
``hop_repeater515`` swapped from BUFx12 to BUFx2 in the netlist exit 1, hop tile 0 to tile 1 at -73.9 ps setup
a path report with one unknown line added                       ``unparsed report line '  12.5  extra line from a newer timer'``
=============================================================== ===================================================================

The missing net was not seen by the annotation count, because the top's
part of the net still carries parasitics. The script therefore checks the
names in each copy's SPEF against the tile's nets.

6 Open
======

The top's own nets are estimated from global routes. Once the top is
routed, the run reads ``build/bpf_array/6_final.v`` and
``6_final.spef``. The scan input hold at FF needs a decision at the
top, either hold buffers on ``scan_in`` or a later reference for its
budget. The tile's output load in its SDC is far below what a hop
presents. No sign-off run of the top was available to compare with, and
the 4 to 6 ps by which hold inside a block is known to read worse flat
was not measured here.
