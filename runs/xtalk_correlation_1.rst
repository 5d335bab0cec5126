.. ======================================================================
.. xtalk_correlation_1.rst: hold of in_length[7] in both timers
.. ======================================================================

======================================================
Run xtalk-corr-1: Hold of in_length[7] in Both Timers
======================================================

1 Run
=====

Release 1.4's top was read at FF with every coupling removed (x0), at
``g1200``, in two ways. The open timer read sign-off's layout and its
extraction as ``make xtalk-bound`` does (run xtalk-bound-2, functional
mode). The layout tool opened the routed stage as the repair against the
bound does, extracted it with couplings by pairs, removed them with
``scripts/spef_coupling.py`` and read the copy at the fast corner, without
the repair. Both readings are made by ``scripts/correlation_hold.tcl``
at 2 threads, and each writes the path in full with its clock paths, the
nets on it and every hold endpoint within 60 ps. The open timer took
40 to 50 s and 0.8 GB, and the layout tool 47 s and 1.4 GB with its
extraction, or 5 s when it only reads a SPEF.

The two readings of ``in_length[7]`` to ``u_ingress.length[7]`` gave
-3.30 ps and +9.92 ps, so the gap of 13.2 ps that trial-9 padded around
(run xtalk-trial-9) is reproduced:

.. code-block:: text

   open timer, sign-off x0     331.450   capture clock at u_ingress.length[7]/CLK
                               -3.298    slack (VIOLATED)
   layout tool, flow x0        317.669   capture clock at u_ingress.length[7]/CLK
                                9.924    slack (MET)

2 The path by stage
===================

Each stage below is the wire into a cell and the cell itself, in ps. The
third column reads sign-off's x0 in the layout tool with the open timer's
reference pin, which is what the flow would read on sign-off's extraction.

.. code-block:: text

   stage               sign-off  flow     layout on  sign-off    load fF
                       (open)    (layout) sign-off   less flow   sign-off  flow
   launch reference    278.57    272.91   278.57     +5.66
   data path            66.11     71.37    66.12     -5.26
     load_slew33979     12.95     14.65    13.55     -1.70       1.66      2.47
     max_length28982    13.80     15.15    13.80     -1.36       0.57      0.63
     load_slew34157     10.76     11.79    10.76     -1.03       2.27      3.27
     hold33417          13.36     14.51    13.36     -1.15       0.32      0.34
   capture clock       331.45    317.67   331.53    +13.78
     clkbuf_1_0_0_clk   26.95     25.40    26.96     +1.55      16.05     14.48
     clkbuf_2_0_0_clk   34.18     32.82    34.18     +1.36      13.61     11.93
     clkbuf_3_0_0_clk   36.02     31.78    36.02     +4.24      27.82     24.58
     clkbuf_4_0_0_clk   32.13     28.87    32.13     +3.27       5.41      5.24
     clkbuf_6_0_0_clk   45.50     41.93    45.50     +3.57       4.06      4.06
   library hold time     6.53      6.69     6.52     -0.16
   slack                -3.30     +9.92    -3.36    -13.22

The capture clock carries the gap, on the trunk of the tree from
``clknet_1_0_0_clk`` to ``clknet_6_0_0_clk``. The data path runs the other
way by 5.3 ps, and a different reference register for the input delay
makes up most of that. Uncertainty (10 ps), derates (0.95 early) and clock
reconvergence pessimism (0) are the same in both. With the same SPEF the
two timers agree on every arc within 0.03 ps.

3 Parasitics of the path's nets
===============================

The nets that move the path are given below, in fF and ohms, from
sign-off's extraction and from the flow's with pairs (and without, for
the ground C at x0).

.. code-block:: text

   net                  C x1            ground C x0               R               R pieces
                        sign-off  flow  sign-off  pairs  plain    sign-off  flow  sign-off  flow
   in_length[7]          4.15   4.34     2.17   2.79   2.85        468    463      12    12
   net33949              6.56   7.46     1.40   2.21   2.50       1028   1019      14    26
   net34127              6.48   6.79     2.01   3.01   3.57        749    735      19    20
   clknet_1_0_0_clk     20.29  18.63    13.45  11.88  14.54       1802   1793      12    39
   clknet_2_0_0_clk     12.96  13.00    11.01   9.33  11.37       1778   1755      43    43
   clknet_3_0_0_clk     24.83  24.46    22.62  19.38  22.96       3225   3198      46    76
   clknet_5_0_0_clk     21.38  21.10    20.79  17.74  20.62       2995   2961      60    72

R agrees within 1 to 3% and the pin caps are the same in every reading.
The C does not agree. The layout tool's extraction holds 7.9% more C than
sign-off's over the design (335.1 against 310.6 pF, median ratio 1.071 by
net) but less on the clock trunk, and with pairs it books about 3 fF more
of each trunk net as coupling, which x0 then drops. The two extractions
also shape the network differently. Sign-off's keeps a long straight wire
as one piece (1,326 ohms on ``clknet_1_0_0_clk``, its C at the two ends)
where the flow's cuts it into pieces of at most 50 ohms.

4 Readings that change one item
===============================

Each reading below changes one input from those of the flow, and gives
the slack of the path in ps:

.. code-block:: text

   reading                                                      slack   change
   flow: layout tool, flow x0, its reference pin                +9.92
   the same, the flow's extraction without pairs                +8.43    -1.49
   the same, sign-off's x0 network, ground C by net as flow's   +5.71    -4.21
   the same, sign-off's x0                                      -2.50    -8.21
   the same, sign-off's x0 with R by net as flow's              -2.40    +0.10
   the same, sign-off's x0, the open timer's reference pin      -3.36    -0.86
   sign-off: open timer, sign-off's x0                          -3.30    +0.06
   open timer, flow x0, its own reference pin                   +5.26
   with couplings kept (x1): layout tool on flow's, on
     sign-off's; open timer on sign-off's                       +25.14 / +20.42 / +17.70

Of the 13.2 ps, 12.4 ps is the extraction, and of that 8.2 ps the ground
C by net that x0 leaves and 4.2 ps the shape of the network. R adds 0.1
ps and the pairs alone 1.5 ps. Another 0.9 ps is the input delay's
reference pin, which the flow picks before any parasitics are read, over
both corners (``u_row_crossing.out_regs[245]``), and the open timer after
them at FF alone (``u_cfg_distribute.g_rank[2].wdata[27]``). The timers'
delay calculation adds 0.06 ps. Extracting in the layout tool with
sign-off's cut resistances and corner gave the same C and R as its plain
extraction on every one of the 29,752 nets, so no setting of that
extraction closes the gap.

Over the 4,122 hold endpoints within 60 ps in both readings, the flow
reads a median of 1.1 ps and at most 20.4 ps (``in_valid``) above
sign-off, 19.3 ps on ``in_window[168]`` and 17.6 ps on the ``in_length``
inputs. With both timers on sign-off's x0, register paths agree within
0.15 ps, the clk inputs within 0.9 ps, and the APB inputs read 2.1 ps
lower in the layout tool.

5 What this changes
===================

Sign-off's reading governs hold, and on this path it is also the more
pessimistic. For a repair against the bound to agree with it, the stage
must read an extraction made as sign-off makes its own (the open
extractor on the stage's layout with the cut resistances set), copied with
``scripts/spef_coupling.py``, and keep 1 ps of hold margin on the input
ports for the reference pin. If the stage keeps the layout tool's
extraction, its hold margin must be at least 20.5 ps on this layout,
against the 18 ps of trial-9, and the figure would change with the next
layout.

6 Not run
=========

- Why the two extractors differ was not traced inside them, and no field
  solver was run, so neither extraction is shown right physically.
- The slow corner's x2 copy, shift mode and ``g1062`` were not read, and
  neither was setup at SS.
- Re-reading the constraints after the parasitics in the layout tool was
  not run here.
- Readings D to G of section 4 (the scaled parasitics) used SPEF copies
  made by short scripts kept in the run's folder, which are not part of
  the project, and an earlier revision of ``scripts/correlation_hold.tcl``
  whose path report was the same; the x0 readings of section 1 were
  repeated with the committed revision. The two readings are started by
  hand with the environment that the script's inputs section names; no
  make target runs them.
