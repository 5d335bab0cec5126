.. ======================================================================
.. spine_cut_1.rst: wires across the release 1.1 spine, by layer
.. ======================================================================

==========================================================
Run spine-cut-1: Wires Across the Release 1.1 Spine
==========================================================

1 Run
=====

The top of release 1.1 at global route was measured with ``make spine-cuts
SPINE_DB=...`` (``scripts/spine_cuts.tcl`` and ``scripts/spine_cuts.py``,
commit of this record). The database is ``5_1_grt.odb`` of run
release-1.1, which ``make route-array`` rebuilds on a checkout of 3c1708d;
the ECO of release 1.1 came after routing and left global route as it was.
The hop delay of section 4 is ``make hop-delay`` on the same database.

The spine is 75.06 um tall and 775.17 um long. The router's gcells are
0.57 um square, so the spine has 1,359 vertical cuts, one a gcell column.
For each cut and each horizontal layer the script counts the wires across
it, from the router's guides joined by net, layer and gcell row, and sums
the router's usage and capacity down the column. Capacity is the router's
count of free tracks after the M1 and M2 rails, the via stacks under the
M7 straps and the obstructions.

The rows are split into two regions. The strips are the tiles' pin bands
and the 1.14 um (two gcells) beside each tile edge on the spine's side,
where the pins escape: 10 gcell rows. The spine's own gcells are the 128
rows between them, 72.96 um of height.

2 Cuts
======

The report (``build/bpf_array/reports/spine_cuts.rpt`` of the run) gives
the figures below.

::

   region  layer   wires   wires   usage   usage    free  free/um   worst/   over-  worst wire cut at
                   worst    mean   worst    mean    mean            free %    flow
   own     M2        881   550.6    1120   774.3  1892.0    25.93     46.6       0  x 501.88 um, over tile 2, 52% along
   own     M4        840   547.7     965   547.2  1520.0    20.83     55.3       0  x 502.45 um, over tile 2, 52% along
   own     M6        566   360.5     896   433.7  1140.0    15.63     49.6       0  x 499.04 um, over tile 2, 50% along
   own     all      2218  1458.7    2903  1755.2  4552.0    62.39     48.7       0  x 502.45 um, over tile 2, 52% along

   strips  M2        100    54.3     142   121.3   148.0        -     67.6       0  x 407.83 um, channel 1-2
   strips  M4         98    50.3     114    91.0   118.0        -     83.1       0  x 410.69 um, over tile 2, 1% along
   strips  M6         84    47.0      84    64.8    89.0        -     94.4       0  x 410.12 um, over tile 2, 1% along
   strips  all       269   151.6     332   277.1   355.0        -     75.8       0  x 410.12 um, over tile 2, 1% along

   free tracks per um of the own gcells' height: M2 25.93, M4 20.83, M6 15.63, all 62.39

- The worst cut lies over the middle of tile 2, where half of each row's
  921 hop bits have not yet reached their next tile and half have left
  it. It holds 2,218 wires in the own gcells: 881 on M2, 840 on M4 and 566
  on M6. The mean cut holds 1,459, so the worst is 1.52 times the mean.
- The router's usage runs above the guide count (2,903 at the worst cut);
  this record does not break the difference down. No gcell overflows, in
  the own gcells or in the strips.
- The free tracks are 25.93, 20.83 and 15.63 per um of height on M2, M4
  and M6, against 27.8, 20.8 and 15.6 of raw pitch: the rails take about
  7% of M2. On M4 and M6 the router takes a track from some gcell columns,
  which show as upright stripes in the map, and keeps the raw count on
  average.
- The map (``doc/images/spine_cut_1.png``, below) shows M2, M4 and M6 from
  top to bottom, each from the top row's pin band to the bottom row's, one
  pixel a gcell across and three down. Blue is empty and red full. The
  hops keep to a band about 20 um wide along each tile edge, at 65 to 70% of
  the free tracks, and the middle of the spine, about 30 um, carries under
  20%.

.. image:: ../doc/images/spine_cut_1.png
   :width: 100%

3 Height from the worst cut
===========================

Held to 70% of their free tracks, the 2,218 wires of the worst cut need
2,218 / (0.70 x 62.39) = 50.79 um of own gcells. With the two strips of
1.14 um, the spine needs 53.07 um, which the floorplan rounds up to whole
pairs of rows, 53.46 um. The mean cut, by the same rule, would need 33 um
and the plan's M4 and M6 alone 81 um: neither describes the worst cut.

The settings in the top's configuration (``spine_worst_cut``,
``spine_free_tracks``, ``spine_track_use`` and ``spine_strip``) carry these
figures, and the floorplan derives the height from them.

4 Hop delay
===========

``make hop-delay`` on the same database gives each of the 5,526 hops
between tiles at SS, with wires estimated from the global route. Layer is
the horizontal layer that holds most of the hop's guide length. The margin
is 289 ps less the hop's delay from pin to pin (both wires and the
repeater) and the skew between the two tiles' clock pins.

=========== ====== ============ =========== =========== ============ ========= ==========
Layer       Hops   Wire mean ps Wire max ps Repeater ps Pin to pin   Skew ps   Margin ps
                                                        max ps
=========== ====== ============ =========== =========== ============ ========= ==========
M2          2,195  108.9        159.3       81.9        229.5        15.1      57.7
M4          2,118  95.8         152.3       79.3        226.1        15.1      65.4
M6          1,213  87.6         156.0       81.0        231.1        15.1      62.8
=========== ====== ============ =========== =========== ============ ========= ==========

``make corner-slack`` on the same database, in the flow's SDC mode, reads
setup +48.9 ps at SS and hold +19.7 ps at FF.

The M2 hops are the slowest on average, by 13 ps against M4, since M2 has
2.3 times M4's resistance a um; the worst of each layer lie within 7 ps.
The slew at the tiles' inputs is at most 271 ps (limit 320 ps).
