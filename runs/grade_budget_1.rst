.. ======================================================================
.. grade_budget_1.rst: release 1.2's path classes read at 941 and 833 ps
.. ======================================================================

================================================================
Run grade-budget-1: Release 1.2's Path Classes at 941 and 833 ps
================================================================

1 Run
=====

The budgets of the 1.2 GHz grade (specification, section 7) start from
release 1.2's layout, built by ``make release`` on 8aaf696 (run
release-1.2). Three sources were read:

- release-1.2's own reports: the tile's and the top's sign-off at 941 ps,
  and ``make flat-timing-all`` (its hop table and worst paths);
- ``scripts/tile_port_slack.tcl`` (``make tile-port-slack``) on release
  1.2's routed tile (``6_final`` with its SPEF), with the new tile SDC
  (arrival budgets: ``in_`` 470 ps, ``out_`` 220 ps) at 941 and at 833 ps,
  called by hand on that build folder, whose stage stamps are older than
  the make rules;
- ``make hop-delay`` on release 1.2's routed top, from run top-area-1
  (specification, section 7.6).

2 Tile of release 1.2
=====================

.. code-block:: text

   Tile 6_final at SS, clk period 941 ps, extracted wires; slack and time in ps
   class               slack     time  worst endpoint
   register to reg      48.7        -  g_alu[2].u_alu.execute_result[55]$_DFF_P_/D
   in_ to register     151.4    289.6  u_packet_access.operand_regs[581]$_DFF_P_/D
   cfg_ to register    116.1    324.9  u_packet_access.u_instruction.word[68]$_SDFF_PP0_/D
   rst_n to register    147.9    293.1  g_alu[2].u_alu.u_instruction.word[59]$_SDFF_PP0_/D
   register to out_     24.0    196.0  out_regs[187]
   PASS

   Tile 6_final at SS, clk period 833 ps, extracted wires; slack and time in ps
   class               slack     time  worst endpoint
   register to reg     -59.3        -  g_alu[2].u_alu.execute_result[55]$_DFF_P_/D
   in_ to register      43.4    289.6  u_packet_access.operand_regs[581]$_DFF_P_/D
   cfg_ to register      8.1    324.9  u_packet_access.u_instruction.word[68]$_SDFF_PP0_/D
   rst_n to register    39.9    293.1  g_alu[2].u_alu.u_instruction.word[59]$_SDFF_PP0_/D
   register to out_     24.0    196.0  out_regs[187]
   FAIL

The second run is also the check seen to fail: release 1.2's tile misses
833 ps inside its ALU (the 64-bit adder from ``operand_b`` to
``execute_result``), and the script ends non-zero.

The layout tool reads the ``out_`` arrival about 25 ps later than sign-off
does: sign-off's worst ``out_`` path on the same tile was +41.0 ps against
the old 700 ps output delay, an arrival of 941 - 30 - 700 - 41.0 = 170 ps,
where the script reads 196.0 ps. The budget of 220 ps is met by both.

3 Flat timing of release 1.2 at 941 ps
=======================================

From run release-1.2's ``build/flat/func_ss`` (the old layout of the
report folders):

.. code-block:: text

   worst setup     48.7 ps  g_tile[1].u_tile/g_alu[2].u_alu.operand_b[18]$_DFF_P_ -> g_tile[1].u_tile/g_alu[2].u_alu.execute_result[55]$_DFF_P_ (clk)
   worst hold      27.1 ps  g_tile[7].u_tile/u_output.out_regs[577]$_DFF_P_ -> g_tile[7].u_tile/u_output.out_regs[582]$_DFF_P_ (clk)
   tile 5 to tile 6             tile5               257.6    233.9    130.6    179.0    316.2  ...
   tile 7 to egress             tile7               254.0    137.8    125.5        -        -  ...
   configuration to tile 4      u_cfg_distribute    150.7    268.1        -        -    517.5  ...
   reset to tile 4              u_reset_sync        139.6    441.4        -        -    465.2  ...

The top's own worst setup path in its sign-off at 941 ps was +59.9 ps,
the carry of a 64-bit verdict counter, and its worst crossing +531.8 ps
against the 941 ps bound (``u_cfg_sync.held_data[48]`` to
``u_cfg_sync.data[48]``).

4 Classes
=========

Each class's slack at 941 ps, the same delays at 833 ps (108 ps less), and
the target, are in the specification, section 7.3. Three classes miss
833 ps on release 1.2's layout: inside the tile (-59.3 ps), the top's own
paths (-48.1 ps), and so the flat worst path (-59.3 ps). The ``cfg_``
class keeps 8.1 ps inside the tile, and the ``out_`` class would have
103 ps at 833 ps had the output delay stayed 700 ps (-67 ps on the
170 ps arrival).
