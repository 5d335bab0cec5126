.. ======================================================================
.. handoff_sdc_1.rst: hand-off SDC copies of release 1.4's layout
.. ======================================================================

=================================================
Run handoff-sdc-1: Hand-off SDCs of Release 1.4
=================================================

1 Run
=====

Release 1.4's layout was rebuilt on a fresh checkout of abc7a9d with
``make handoff THREADS=8`` (the top at its pinned 6 threads), and sign-off's
timing of both levels was run at both grades (``signoff run ... --only
slack``, which writes the same timing sessions as a whole run). The slack
figures equal release 1.4's record, so the layout is release 1.4's:

=================== ================= =================
Level, grade        Setup at SS       Hold at FF
=================== ================= =================
tile, ``g1200``     +53.7 ps          +6.8 ps
top, ``g1200``      +45.2 ps          +13.6 ps
tile, ``g1062``     +53.7 ps          +6.8 ps
top, ``g1062``      +153.2 ps         +13.6 ps
=================== ================= =================

The hand-off rules of commit a751177 were then applied to that checkout:
``scripts/handoff_sdc.mk``, ``.py`` and ``.tcl`` and
``tools/sdc_unit_lines.txt`` taken from a751177 (``git checkout a751177 --
FILES``), and the hand-off section of ``flow/array/array.mk`` by ``git
apply runs/handoff_sdc_1.diff``. ``make handoff`` run again changed no
layout file, and wrote and checked the 24 SDC copies in 1 min 36 s.

The first ``make handoff`` on the fresh checkout stopped at the top's
placement. Make had read the Makefile before the tile's views existed, so
the top took the tile's stand-in view, whose outputs have no driver, held
every net from a tile output, and could not buffer ``scan_out[0]``. A
second ``make handoff`` from the top's synthesis, with the views in place,
ran through. ``make release`` is not affected, since its sign-off step
builds the tile in a make of its own before the top's.

2 The copies as release 1.4 handed them over
============================================

Each of the eight copies was the level's SDC behind two lines that set
``SIGNOFF_MODE`` and ``CLK_PERIOD_PS``. The SDC sources sign-off's Tcl
procedures for port budgets from sign-off's installation and takes each
port budget's clock from their ``at_mean_arrival``.

``make handoff-sdc-check-one`` reads a copy in a fresh timer session with
the hand-off netlist and the corner's Liberty views alone, the environment
emptied and ``source``, ``open``, ``exec``, ``load``, ``glob``, ``cd``,
``pwd``, ``socket`` and ``package`` refused, writes back what it read, and
compares that with sign-off's reading of the same mode and corner. On each
of release 1.4's eight copies, against each of the three corners, it
failed, 24 of 24, at the ``source`` line of sign-off's procedures:

.. code-block:: text

    FAIL bpf_array_g1200_func.sdc at ss: the copy does not load alone:
      handoff_sdc.tcl: reading .../bpf_array_g1200_func.sdc failed: Error:
      bpf_array_g1200_func.sdc, 72 hand-off SDC: 'source' is refused, the
      copy must load with nothing beside it

Read with sign-off's procedures present (the same session without the
refusals), the copies load, but the tree is not built there, so
``at_mean_arrival`` gives a plain ``-clock``. Against sign-off's reading at ``g1200``, func,
SS:

.. code-block:: text

    FAIL bpf_array g1200 func SS, read with the procedures: differs from sign-off's reading
      (8 clock, 1 design, 1063 environment, 7 exception, 2114 port delay)
      clock: sign-off read, the copy lacks: set_propagated_clock [get_clocks {clk}]
      port delay: 2114 missing and 2114 extra of 2114
      reference of clk: copy ['(none)'], sign-off ['u_cfg_distribute.g_rank[0].strobe[21]$_SDFF_PP0_/CLK']
      reference of pclk: copy ['(none)'], sign-off ['u_cfg_sync.held_data[20]$_DFF_P_/CLK']
    FAIL bpf_tile g1200 func SS, read with the procedures: differs from sign-off's reading
      (4 clock, 1 design, 1962 environment, 1 exception, 3918 port delay)
      port delay: 3918 missing and 3918 extra of 3918
      reference of clk: copy ['(none)'], sign-off ['g_alu[1].u_alu.execute_result[58]$_DFF_P_/CLK']

Every port delay of both levels then counts from the clock pin, not from
the registers' mean arrival (section 4).

No other hand-off file reads anything from outside the hand-off folder: a
search of the LEF, Liberty, netlist, scan chain and bump files of both
levels for file paths and for ``source``, ``exec``, ``include`` and
``::env`` found only the lines that name the tool that wrote each file.
The SPEF and GDS files were not searched.

3 One copy for each corner
==========================

Sign-off reads the SDC in a session of its own for each mode and corner,
and ``at_mean_arrival`` picks the register nearest the mean at that corner, so the
reference pin differs between corners (it does not differ between modes
or grades):

====== ======================================================== ==========================================
Corner Top: ``clk`` / ``pclk``                                   Tile: ``clk``
====== ======================================================== ==========================================
SS     ``u_cfg_distribute.g_rank[0].strobe[21]$_SDFF_PP0_/CLK`` ``g_alu[1].u_alu.execute_result[58]``
       / ``u_cfg_sync.held_data[20]$_DFF_P_/CLK``               ``$_DFF_P_/CLK``
TT     ``u_row_crossing.out_regs[191]$_DFF_P_/CLK``             ``u_output.out_regs[61]$_DFF_P_/CLK``
       / ``u_cfg_sync.held_data[16]$_DFF_P_/CLK``
FF     ``u_row_crossing.out_regs[142]$_DFF_P_/CLK``             ``g_alu[1].u_alu.operand_window[254]``
       / ``u_cfg_sync.held_data[25]$_DFF_P_/CLK``               ``$_DFF_P_/CLK``
====== ======================================================== ==========================================

``at_mean_arrival``, run in a session of the layout tool on the routed top with
the hand-off SPEF, picks other pins again (``clk`` at SS
``u_row_crossing.out_regs[103]``), because that extraction puts the mean
10.7 ps earlier at SS (section 4). The copies therefore take what
sign-off's timer held: for each grade, mode and corner, the hand-off rule
reads sign-off's reading of the constraints on the hand-off netlist, in
ns, and writes it back in the libraries' units, ps and fF. It first checks
that the sign-off run's record names the routed DEF and the level's SDC
with their present hashes.

With the mend, ``make handoff`` wrote 24 copies, and its check read each
alone and found it equal to sign-off's reading, statement by statement:

.. code-block:: text

    PASS bpf_array_g1200_func_ss.sdc at ss: 8 clock, 1 design, 1063 environment, 7 exception,
      2114 port delay, as sign-off read them; clk from u_cfg_distribute.g_rank[0].strobe[21]$_SDFF_PP0_/CLK;
      pclk from u_cfg_sync.held_data[20]$_DFF_P_/CLK
    PASS bpf_tile_g1200_func_ss.sdc at ss: 4 clock, 1 design, 1962 environment, 1 exception,
      3918 port delay, as sign-off read them; clk from g_alu[1].u_alu.execute_result[58]$_DFF_P_/CLK
    ...
    hand-off SDC: 24 of 24 copies read alone and equal to sign-off's reading

The seven exceptions of the top are the two ``clk``/``pclk`` maximum
delays and their two hold false paths, the maximum delay and hold false
path of ``rst_n`` and ``presetn``, and the ``scan_en`` case analysis; the
tile's one is its ``scan_en`` case analysis. Shift-mode copies hold the
shift clock and ``scan_en`` at 1.

4 Where the budgets count from
==============================

The mean of each clock that ``at_mean_arrival`` takes over the top's own registers (clock gates
and the tiles aside), in a session of the layout tool on the routed top
with sign-off's parasitics, agrees to 0.1 ps with the mean of the sink
arrivals that sign-off lists (2,159 on ``clk``, 189 on ``pclk``):

====== =============== =============== ================================
Corner ``clk`` mean    ``pclk`` mean   ``clk`` mean, hand-off SPEF
====== =============== =============== ================================
SS     550.1 ps        151.4 ps        539.4 ps
TT     411.4 ps        107.8 ps        401.5 ps
FF     330.2 ps        84.1 ps         321.3 ps
====== =============== =============== ================================

A copy read as release 1.4 handed it over, with sign-off's procedures but no tree,
counts every ingress, egress and APB budget from the clock pin instead:
the egress data are then required 550.1 ps sooner at SS than sign-off
timed them, and the ingress inputs may change 330.2 ps sooner at FF than
sign-off allowed. With the hand-off SPEF the ``clk`` tree arrives 8.9 to
10.7 ps earlier than with sign-off's parasitics; the copies name
sign-off's pins, whose arrival an integrator's timer computes from the
parasitics it reads.

5 Continuous integration
========================

CI has no routed layout. ``make handoff-sdc-ci``, part of ``make test``,
writes the placed tile's six copies at ``g1200`` from its early sign-off
run (ideal clocks, so no reference pin), reads each back alone and
compares it, and gives the check two bad inputs, each of which it must
fail: a copy made the old way, refused at its ``source`` line, and a copy
with one input delay changed, found as one statement missing and one
extra. Both were seen to fail on this machine.

6 Not done
==========

- The copies were read back by the layout tool's timer alone; no other
  timer was tried.
- ``make handoff`` from an empty build folder stops at the top's placement
  (section 1); ``make release`` runs sign-off first and is not affected.
- Main's own flow builds a layout that has not been signed off, so no
  copies of it were written.
