.. ======================================================================
.. design_review.rst: faults found in the plan and what covers them
.. ======================================================================

==========================================
Packet-Filter Stage Array: Design Review
==========================================

1 Method
========

The plan was read against the statement of work by engineers who had no part
in it, with concrete cases worked through it step by step: ordinary traffic,
limits, errors and mode changes, and the budgets recomputed. Each fault below
was shown by its failing case. The plan was then fixed, and the specification
holds the fixed rules. Runs named in the last column are the testbench runs
(``+test=NAME``) of the tile bench and the array bench, or flow runs.

2 Findings
==========

The findings on the first plan, with their fixes, are given in the table
below. Severity is high where the case loses packets, program or timing
closure, medium where it gives a wrong or unobservable result, and low where
the result is wrong but the host is told of it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One packet and then idle cycles: a valid bit gated with its own rank
       holds 1, every later rank reloads the packet, and ``out_valid`` stays
       high from cycle 67 on.
     - high
     - Valid bits are flops on the free-running clock with a synchronous
       reset; only payloads are gated, by the valid bit of the rank before.
     - array ``program`` (one packet, 200 idle cycles, one pulse, counter 1)
   * - 2
     - A synchronous reset behind a closed clock gate: instruction words and
       counters keep their power-up contents.
     - high
     - A gated bank that holds reset state takes reset into its gate enable.
     - array ``program`` (no programming after reset) and the four-state
       reset simulation
   * - 3
     - The ingress opens while the tiles are still in reset, so an accepted
       packet is cleared in tile 0.
     - medium
     - Ingress, drain monitor and commit are released from the last stage of
       the reset pipeline; the first accepted edge is specified.
     - array ``reset_open``
   * - 4
     - The first APB transfer after ``presetn`` completes without action or
       never completes.
     - medium
     - ``apb_ready`` is low in reset; a transfer first seen in its access
       phase is served.
     - array ``reset_open`` and ``reset_sweep``
   * - 5
     - One staging register for every split write: interleaved halves of two
       stages commit a mixed word.
     - medium
     - Staged low word and frozen high word carry address and valid flag;
       a mismatch ends with PSLVERR.
     - array ``registers``
   * - 6
     - Counter high words cannot be reached in simulation (2^32 packets).
     - medium
     - Counter words can be written; a write meeting an increment loads the
       written value.
     - array ``counters``
   * - 7
     - The host cannot see that a main reset erased the program.
     - medium
     - ``STATUS`` in the ``pclk`` domain with ``MAIN_RESET`` and the sticky
       ``RESET_SEEN``.
     - array ``reset_traffic`` and ``registers``
   * - 8
     - be64 in the 32-bit class is zero-extended to 0x0000000055667788.
     - medium
     - Width from the immediate; END is exempt from zero-extension.
     - tile ``byteswap``, array ``program``
   * - 9
     - Verdict and redirect are unknown from reset to the first egress.
     - medium
     - Both reset to zero; handle and window are qualified by ``out_valid``.
     - four-state reset simulation
   * - 10
     - Tile port budgets of about 400 ps each way let both tiles pass alone
       while the 250 um hop between them fails.
     - high
     - 700 ps on ``out_`` and 500 ps on ``in_`` cover 911 ps plus spine and
       skew.
     - flat timing on the routed top (runs top-route-3 and top-route-4):
       every hop meets setup by 225 ps or more at SS
   * - 11
     - The configuration broadcast cannot cross the spine in one cycle.
     - high
     - ``cfg_distribute`` and the tile resets are registered along the spine,
       each depth below the packet's arrival.
     - array ``program`` (commit then a packet at once); flat timing on the
       routed top (run top-route-3): every configuration path to a tile
       meets setup by 126 ps or more at SS
   * - 12
     - A grid sized on the die-average density reads about 3.1% under the
       tile rows.
     - high
     - Top grid sized from the measured power (3.35 W/mm2 in a tile): bumps
       centred on the die, M8 and M9 at 2.0 um on a 6 um pitch, M7 pairs
       every 2.7 um over the tiles; split 0.3% tile and 2.1% top.
     - drop on the routed top in sign-off (run top-route-5): 1.81% VDD and
       1.82% VSS, 2.57% and 2.58% with the tile at 1.25 x power
   * - 13
     - Top sign-off runs out of memory on the merged GDS.
     - medium
     - Peak memory measured on the tile and projected; top groups run apart.
     - tile sign-off memory record (run tile-route-2); the top's groups
       measured apart (run top-route-3)
   * - 14
     - An outline sized from synthesis area ends near 57 to 64% utilization.
     - medium
     - Utilization counts every placed cell but fill and decap; the outline
       is fixed at RTL freeze from the first full pass.
     - the outline grown from the first full pass (run tile-outline-1): 51.7% signed off

3 Later findings
================

The findings of a second reading of the plan, of the specification's
own writing and of the first layout of the top are given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A compare with a failing guard: p1 = 1, p0 = 0, "set p1 if R2 = 5"
       guarded by p0, then "R0 = 1" guarded by p1. One reading keeps p1 and
       drops the packet, the other clears p1.
     - high
     - The forms are specified with g = guard, c = condition: set g AND c,
       and-into Pn AND g AND c, or-into Pn OR (g AND c).
     - tile ``guard``, array ``compare``
   * - 16
     - A main reset wholly inside an APB reset leaves ``RESET_SEEN`` clear,
       so the host keeps a lost program.
     - high
     - ``presetn`` sets ``RESET_SEEN``; one means the program must be
       reloaded.
     - array ``reset_traffic``
   * - 17
     - The first accepted cycle after ``rst_n`` moves by one when the
       synchronizer samples late, and the lost packet has no ready signal.
     - medium
     - ``RESET_OPEN`` is the latest opening, one edge after the zero-delay
       opening; ``in_valid`` must be low before it.
     - array ``reset_open`` (accepts at ``RESET_OPEN`` - 1, refuses earlier)
   * - 18
     - A counter clear in live traffic read as a commit that needs a drained
       array is refused for as long as traffic runs.
     - medium
     - The drained rule applies to instruction words only.
     - array ``counters``
   * - 19
     - eBPF's word has no room for a guard beside a 16-bit offset and a
       32-bit immediate.
     - medium
     - The offset is 11 bits, which reaches every window byte.
     - tile ``access`` (offsets at both ends of the range)
   * - 20
     - A 190 um hop driven by the tile's output alone is routed through the
       crowded pin edge of the spine to about twice its length, and the next
       tile's input sees up to 998 ps of slew against its 320 ps limit.
     - high
     - One ``BUFx12f`` at the middle of each hop, 10 um into the spine and
       held there, with both pieces kept from the repairs.
     - top global route and sign-off ``electrical`` (run top-route-3)
   * - 21
     - The top reaches a tile's M3 and M5 pins only from the last M4 and M6
       track over the pin edge, because the tile's own wires run up to it,
       and its vias there break spacing against them (38 router violations,
       run top-route-4).
     - high
     - Pins 0.576 um deep, and the outer 0.384 um of each pin edge kept free
       of the tile's M4 and M6 wires.
     - tile sign-off (run tile-pin-band-1); top routing, DRC and LVS (run
       top-route-5)
   * - 22
     - A tile's scan inputs come from ports on the die edge under the tile,
       but their buffers are legalized into the spine, so each net crosses
       its tile on M7 twice.
     - medium
     - Four rows between each long die edge and its tiles hold the buffers.
     - top placement report and routing (run top-route-5)
   * - 23
     - Hold on the top's port paths is repaired on global-route estimates
       only, and extraction takes more than the margin (-3.0 ps at FF, run
       top-route-4).
     - medium
     - A hold and setup repair stage on the extracted routed top.
     - sign-off ``slack`` (run top-route-5)
   * - 24
     - A commit that the main domain applies in the first ``clk`` edges after
       ``rst_n`` falls is acknowledged and ends with OKAY, while the interface
       specification promised PSLVERR. A ``COUNT_LO`` read answered in the
       same window can return a word other than the count.
     - low
     - The specification states the race and its bound in ``pclk`` edges.
       The reset clears the word and ``RESET_SEEN`` records it. Release
       1.1 holds off the handshake's capture while the main domain is in
       reset, so the data register keeps the count that the read took until
       the APB slave takes it, as an ECO at the top. Release 1.2 takes the
       change into the RTL and the bench (commit ff146d5). Release 1.0 left
       the RTL unchanged and stated the undefined value.
     - array ``reset_sweep`` with every read that ends with OKAY checked
       against the count (``make bench-array``); in release 1.1 the patched
       bench's two runs failed on the release 1.0 RTL (run eco-1)
   * - 25
     - The plan of release 1.1 rebuilds the base from the frozen sources but
       gives no way to show that the rebuilt tile and top are release 1.0's.
     - medium
     - The hashes of release 1.0's DEFs and text views and a layout digest of
       each GDS are kept in the repository, and make checks the rebuilt base
       against them before the ECO. The tile of 1.1 is checked the same way.
     - ``make identity-base`` (runs eco-1 and release-1.1), seen to fail on a
       changed DEF, a moved shape and a missing view; in release 1.2 the
       tile alone (``make identity-tile``), since the top is rebuilt.
       Retired in release 1.3, whose tile is rebuilt (row 34)
   * - 26
     - The patched RTL and bench would be synthesized and simulated in place,
       over the base's synthesis netlist, whose content is hashed into the
       top's floorplan stage, so the base would no longer rebuild.
     - high
     - The patch is applied to a copy in the build folder, which is
       synthesized to its own folder with its own design description.
     - ``make ci-eco`` in CI; identity of the base after the ECO's synthesis
       (run release-1.1). Retired in release 1.2, whose RTL holds the fix
   * - 27
     - An ECO made inside the layout flow's repair stage is lost when that
       stage is redone, or the repair is redone around it.
     - medium
     - A stage of its own opens the final top after the repair stage, which
       is not run again, and saves its own database.
     - ``frozen`` in the ECO's sign-off, placement and clock tree unchanged
       (runs eco-1 and release-1.1). Retired in release 1.2
   * - 28
     - The ECO's size binds nothing, so a flow change could move or replace
       base cells and still pass.
     - medium
     - The ECO's sign-off configuration bounds cells added, removed and moved
       and nets rerouted.
     - ``goals`` in the ECO's sign-off (runs eco-1 and release-1.1).
       Retired in release 1.2
   * - 29
     - The spine's height cannot be chosen by overflow alone. The pin strips
       along the tile edges reach beyond what detailed routing can fill
       whatever the spine's height (the router's tightest area read 116 to
       119% in runs spine-trial-1 to -3, and 118% in release 1.1), so
       overflow either rejects every height or says nothing of the strips;
       a narrower spine also raises the use of M2, M4 and M6 beside them.
     - high
     - The height is derived from the worst vertical cut of the spine's own
       gcells, apart from the strips, at 70% of the free tracks after rails
       and via stacks, and moved to the nearest height at which the bump
       mesh lies whole (at most 75%). It is judged at global route on the
       own gcells and confirmed by detailed routing of the whole top, whose
       strips must clear.
     - the measured cut of release 1.1 (run spine-cut-1, ``make
       spine-cuts``); global route at 53.46, 46.98 and 51.30 um (runs
       spine-trial-1 to -3); detailed routing of the whole top with no
       violation and sign-off's ``drc`` (run top-area-1)
   * - 30
     - The plan wrote the M2 and M4 resistance as 0.046 and 0.020 ohm/um;
       they are 46 and 20 ohm/um, so a 113 um half hop has about 5.2 kohm on
       M2 against 2.3 kohm on M4. The tile's budgets leave 1,200 - 911 =
       289 ps for a hop's wire and the skew between tiles, and a smaller
       spine puts more hops on M2.
     - medium
     - Units corrected. Each trial measures every hop's wire delay at SS
       with its middle repeater, by layer, and the skew between its tiles,
       against the 289 ps.
     - ``make hop-delay`` in runs spine-cut-1, spine-trial-1 to -3 and
       top-area-1; setup of every hop at SS in the top's sign-off and in
       flat timing (run top-area-1)
   * - 31
     - A second speed grade signed off by running the 833 ps layout again
       at 941 ps can inherit the fast grade's settings: the bench and its
       workload power at 833 ps, an output delay written for 833 ps, the
       top counting the fast grade's tile run, and one set of rows in the
       sign-off record for two different runs.
     - high
     - Each grade is a variant of one sign-off configuration a level: its
       own run name and build folder, design description (the bench at the
       grade's period), settings file and record rows; the SDC takes the
       period from the mode's variables, and the top of a grade reads the
       tile's run of the same grade.
     - both grades signed off and recorded at both levels (run
       grade-signoff-1), and again in one release run (release-1.3)
   * - 32
     - The flat worst path at 941 ps (+48.7 ps, inside tile 1's ALU) fell
       in no budget: the plan gave targets for the tile's ports and the
       hops, and none for the paths inside a tile or between the top's own
       registers, so a plan could meet every port budget and still miss
       833 ps flat by 59 ps.
     - high
     - Each class of ``clk`` path has its slack on release 1.2 and a target
       at 833 ps (specification, section 7.3), the flat worst path first;
       flat timing reports the worst path of each class.
     - flat timing at both grades, both modes, SS and FF, each class's
       worst path recorded (``make flat-timing-all``, run grade-signoff-1)
   * - 33
     - Port windows written as delays count the setup uncertainty twice
       across a hop: once at the output of one tile, once at the input of
       the next. Held as delays, release 1.2's 700 ps output delay left the
       ``out_`` path 103 ps at 833 ps.
     - medium
     - The tile's budgets are arrival times after the clock edge (``out_``
       220 ps, inputs 470 ps, 250 ps for the hop), the same at both grades;
       the output delay is T - 30 - 220, which gives the uncertainty back,
       so that a hop spends it once, at the input.
     - the derivation (specification, section 7.2); the tile's port
       slacks at both grades (``make tile-port-slack``, the tile's sign-off
       at both grades, run grade-signoff-1)
   * - 34
     - The tile's identity check against release 1.0's hashes fails by
       design once the tile is rebuilt at 833 ps, so a release that kept it
       could not pass, and one that dropped it silently would lose the
       means of building releases 1.0 to 1.2.
     - medium
     - The check is retired from make and from the hand-off; releases 1.0
       to 1.2 are built by ``make release`` on their own commits (README).
     - ``make release`` on a clean checkout of the release commit (run
       release-1.3)
   * - 35
     - The crosstalk delta cannot be read from the layout tool's whole
       model: its fitted terms (the factor on late data, stacked inputs,
       floors, weights by arc) move paths by as much as crosstalk itself,
       and its readings with and without crosstalk also differ in clock
       reconvergence handling.
     - high
     - Two readings in one session that differ only in the crosstalk
       terms, with the fitted terms off and reconvergence credit on equal
       transitions in both; an independent bound in the open timer on
       sign-off's extraction, with couplings counted twice for setup and
       not at all for hold (specification, section 7.7).
     - both readings of every class at both levels and flat, and the
       bound on the tile and on the worst hops (run xtalk-budget-1)
   * - 36
     - The flow's parasitics carry no couplings: its final extraction is
       made for timing and grounds every coupling, so an analysis that
       read them would find nothing to move.
     - high
     - The analysis extracts both levels with their couplings kept by
       pairs, and fails on parasitics without couplings.
     - ``make xtalk`` failing on the flow's own SPEF files, and failing
       once on a real miss at a shorter period (run xtalk-signoff-1)
   * - 37
     - The spine's free tracks are not there to spend: at 70.5% of them
       against a ceiling of 75%, spacing or moving the hop wires has about
       140 tracks to work with.
     - medium
     - The track budget is derived from the die goal and the drop budget:
       the next height with the bump mesh whole (63.18 um, 746 more free
       tracks at the worst cut) is within the die goal, but moves the
       bumps from the long edges and takes the top's drop over its share,
       so the spine stays (specification, section 7.8).
     - the worst cut's use and the hops' crosstalk in each trial (runs
       xtalk-trial-4 and -5), and the top's drop at 63.18 um (run
       xtalk-trial-7)
   * - 38
     - Larger drivers or more hold cells in the tile would break its fixed
       outline unseen, because ``make targets`` read utilization on the
       placed tile, before the clock tree, hold cells and repair.
     - high
     - ``make targets`` reads the routed tile; the tile's area budget is
       derived before anything is added (specification, section 7.9).
     - ``make targets`` on each trial's routed tile (runs xtalk-trial-1
       and -4)
   * - 39
     - Crosstalk repair under the whole model shifts every margin: it
       buffers and sizes across the design, which moves cell count,
       density, congestion and the supply drop, and hold repair under it
       pays any margin set for crosstalk twice.
     - medium
     - Repair under crosstalk runs with the fitted terms off; each trial
       that adds cells reads its hold and repair cells, utilization and
       overflow, and the release's layout the ``g1200`` drop of both
       levels; at the top it was tried at global route and on extracted
       wires and left out, since both read worse.
     - runs xtalk-trial-1 to -5, and the drop in the release's sign-off
   * - 40
     - The layout tool's crosstalk terms add delay to wires that couple to
       nothing: about 50 ps at SS on every last wire into a register or a
       tile at the top, and 5 ps in the tile, so the verdict of ``make
       xtalk`` at the top is not crosstalk alone and cannot say which
       endpoints a fix must reach.
     - high
     - ``make xtalk-uncoupled`` measures the term on every such wire by
       its net's coupling; ``make xtalk-bound`` reads every endpoint of
       both levels, each alone and flat, at both grades and modes, with
       couplings doubled and removed, and lists those under 0. The verdict
       of ``make xtalk`` stays the tool's, and the top stays open.
     - run xtalk-bound-2 (specification, section 7.7)
   * - 41
     - The test of the timer's crosstalk terms could read the wrong
       evidence: an extraction at threshold 0 finds some coupling on nearly
       every register D wire, and the timer takes its neighbours from the
       routed wires, not from the extraction, so a wire's coupling alone
       cannot clear or convict its term.
     - high
     - Each uncoupled wire's term is set beside the most that its
       coupling can cause (3 x (driver and wire resistance) x coupling,
       every coupling extracted), and the same wires are timed on a copy
       of the database without their neighbours' wires. The terms failed
       both, so the project's own crosstalk row in ``signoff/pending``
       states it, the terms stay in ``make xtalk``'s report as figures,
       the bound is its verdict, and the tool's crosstalk repair is not
       used at the top (specification, section 7.7).
     - ``make xtalk-terms`` (run xtalk-terms-1)
   * - 42
     - One victim cannot set a class's factor: the factor on a coupling
       runs from about 3 to about -1 with the ratio of the slews and their
       alignment, and one unit of it costs 95.6 ps on the worst M2 hop and
       31.5 ps in the tile, so a doubling for setup and a removal for hold
       neither bound every net nor name the nets that miss.
     - high
     - A table of the factor against the slew ratio, for the driver and
       receiver kinds of each class, from circuit simulation with every
       coupling of the victim driven and the worst alignment; each
       coupling is grounded at the factor of its victim's class and the
       two nets' slews, opposite for late edges and the same way for early
       ones, and at 3 or -1 outside the table (specification, section
       7.7).
     - ``make xtalk-factor`` (run xtalk-factor-1) and ``make
       xtalk-bound-record``
   * - 43
     - The clock bound credited crosstalk that does not cancel: setup
       compares edges a period apart whose neighbours switch differently
       from cycle to cycle, yet the timer's reconvergence credit removed
       the crosstalk of the clock's common part, which a doubling moved by
       43.0 ps at the top and 12.5 ps in the tile.
     - high
     - For setup the common part is credited at its delay without
       coupling, and its crosstalk counts at the opposite factor at launch
       and the same-way factor at capture; hold keeps the whole credit,
       with early edges at the same-way factor and late ones at the
       opposite factor. A clock net's coupling stays at 1 only where the
       aggressor's window, widened by both slews, cannot meet its rising
       edge (specification, section 7.7).
     - ``make xtalk-bound-record`` at both levels, beside the doubling
   * - 44
     - The spine's track budget was stale and shared by nobody: release
       1.4's worst cut holds 2,212 wires, 108 below the ceiling of 2,320,
       and the same tracks must carry the glitch and clock mends, the
       ``cfg_wdata`` spacing and any spacing of the hops.
     - medium
     - The budget is read again after the regression is traced, and given
       out in order: the glitch and clock mends, then ``cfg_wdata``, then
       the hops by measured delta; each trial gives its worst cut at
       global route, at most 2,320 wires.
     - ``make spine-cuts``, by use at the worst cut, in each trial (run
       track-budget-1)
   * - 45
     - The order repeated trials and simulations: the hold gap of 13.2 ps
       on ``in_length[7]`` between sign-off and the flow was to be traced
       after the input fixes that depend on it, and victims were to be
       simulated on nets that the fixes then change.
     - medium
     - The terms test, the correlation and the regression come first,
       with the factor table (which needs only the cells) beside them;
       then the mends and fixes; then the named victims on the fixed
       layout and the bound.
     - run xtalk-corr-1 before the first input trial (ingress-trial-1)
