.. ============================================================================
.. design_review.rst
.. Review findings, their fixes and their coverage
.. ============================================================================

=====================================================
Bujum-TFP triplet fit processor: design review
=====================================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The table gives the case, its severity, the fix taken into the specification
and the testbench run or flow run that covers it. Runs named ``top:NAME`` are
runs of ``tfp_top_tb`` with ``+test=NAME`` and ``tile:NAME`` runs of
``tfp_tile_tb``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One group of twelve tiles at 3 hits in every bin fits 486 triplets in
       54 cycles (9.0 G fits/s), 10.3 at a Poisson mean of 3.
     - high
     - Groups of four tiles with their own anchor, stream and hold. Groups
       cross frame boundaries. The design occupancy is a Poisson mean of 3.
     - top:workload (sustained rate), top:low_occupancy
   * - 2
     - The frame-start shadow copy reaches the tiles while triplets of the
       previous frame are still in flight. A frame start between two AXI
       writes uses a half-written set.
     - high
     - Staging registers and a commit register. Two banks in the tiles and
       the linker, a bank bit on every triplet and result.
     - top:config, top:reset_min, top:reset_axi
   * - 3
     - A held tile output register is captured on every frozen edge, and a
       running middle register loads a frozen enumerator output twice.
     - high
     - Hold freezes a group's stream, issue registers and tiles on one edge.
       A result is a one-cycle strobe after its output register loads.
     - tile:hold, tile:reset (each result exactly once under hold)
   * - 4
     - The platform's SRAM model ORs each write into the old word, so reused
       buffers read back merged hits.
     - high
     - The project's own overwrite model, read-modify-write with a write
       queue per layer.
     - top:random (cases buffer_reuse and same_layer) with the overwriting SRAM model
   * - 5
     - With cut and window at their maxima, one 2-3-4 result makes four
       tracks, so lane headroom counted in results overflows.
     - high
     - Passing results are queued ahead of pairing and expanded into tracks
       one a cycle. The threshold covers the hold round trip in results.
     - top:limits, top:random (maximum cut and window, long ``trk_ready``-low spans)
   * - 6
     - A read issued two cycles before hold is lost, and the next word is
       issued twice after release.
     - high
     - Read data are captured in the cycle after every read. Hold only
       withholds new reads.
     - top:random, top:limits (holds from track backpressure, every hit index checked)
   * - 7
     - A ready flop stays high at the edge at which the synchronized reset
       clears the logic behind it, so a transfer is accepted and lost.
     - medium
     - Every ready and outgoing valid is masked by its domain's synchronized
       reset.
     - top:reset_core, top:reset_axi, top:reset_min (reset masks checked every cycle)
   * - 8
     - A 12 um central channel has about 500 usable vertical tracks against
       about 1,000 needed by the issue buses, results and configuration.
     - high
     - A central spine of about 24 um holds the link lanes beside their
       tiles. Plain channels between rows stay at most 12 um.
     - run top_place_04 and the floorplan check (channels of 11.88 um). Global route of the top is not run yet.
   * - 9
     - The tile needs 37,000 to 45,000 cells in a mapping that meets timing,
       against an estimate of 27,000.
     - medium
     - The reciprocal unit and the tile are synthesized first, and the tile,
       spine and die are sized from those counts.
     - runs tile_place_01 and top_place_04 (synthesis counts), section 8 of the specification
   * - 10
     - 30% RVT cells in a 775 ps stage cost 70 to 140 ps, against a 60 ps
       reserve.
     - medium
     - Every tile stage holds at least 100 ps of slack at SS before the Vt
       recovery. Hold buffers, clock-tree cells and non-critical flops are
       RVT from the start.
     - runs tile_place_02 (+129 ps at SS) and tile_vt_trial_01
   * - 11
     - An M8 and M9 mesh fed at point bumps drops 2.7% against a 2.0% share
       for the top.
     - medium
     - The drop is split 0.5% tile and 2.5% top, with pad-sized feeds.
     - not run yet: the sign-off ir check needs the routed levels

2 Cases from the second review
==============================

A second reading of the plan against the requirements gave the cases below.
Each held for the plan, and each is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A group held while the shared load buses carry the next doublet or a
       configuration word either loses the word or overwrites the doublet
       waiting in the second register.
     - high
     - Load buses, strobes, second doublet registers and configuration banks
       ignore hold. A tile's second register is reloaded only after its swap
       has passed the tile input, tracked per group with the hold applied.
     - tile:hold (a run fails unless holds met loads and swaps), top:random
   * - 13
     - With five passing 1-2-3 results and one 2-3-4 result on a doublet,
       the tracks depend on which phase comes first.
     - high
     - The first four passing results of each kind are accepted in stream
       order, the rest dropped and counted. The layer-1 phase always comes
       first.
     - tile:hold (random phase order), top:random and top:limits (random ``trk_ready``)
   * - 14
     - With ``trk_ready`` low, a single shadow copy is overwritten by a later
       commit before the waiting frame's bank is loaded, so the frame is
       fitted with the wrong configuration.
     - high
     - One snapshot per SRAM buffer, taken when the frame's start word is
       accepted.
     - top:config (frames 2 and 3 committed apart while frame 2 waits for its bank)
   * - 15
     - Three groups streaming outer hits share the layer-1 and layer-4 ports,
       which limits the rate to about 10.5 G fits/s.
     - high
     - Each group buffers its outer-hit window in flops during the first
       round of an anchor and reuses it for the later rounds.
     - top:workload (``fit_rate_gfps`` against 11.4)
   * - 16
     - A core reset clears the archive valid flops, so words on a bus
       without ready are lost.
     - medium
     - The archive valid flops have no reset and ``arc_out_valid`` is never
       masked.
     - top:reset_core, top:reset_min (archive bus checked every cycle through ``rst_n``)
   * - 17
     - A frame with an odd number of hits has no defined filler, and a zero
       tag reads as a hit of layer 1, bin 0.
     - medium
     - Layer code 0 marks an empty slot, which is neither stored nor counted
       and advances the index.
     - top:limits (odd hit counts and empty frames)

3 Findings on the closed layouts
================================

A reading of the first closed layouts and their sign-off records gave the
cases below. Each changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - One uniform supply grid under a load that is not uniform drops 3.30%
       on VDD at the west margin strip, 21 to 32 um from the nearest VDD
       bump, and 19 mV between the SRAM pairs (top_signoff_02).
     - high
     - Bumps in columns 25 um apart from the west edge with both nets in
       every column, M5 straps at 5.4 um, an extra M7 pair in each margin
       strip and the mesh at 12.5 um, all built in the power grid stage.
     - sign-off ir check of the top, ``make ir-map``
   * - 19
     - Each SRAM clock pin (25 fF) hung on the leaf net of its nearest
       register gives 161 ps of clock slew at TT against 60.
     - high
     - Every SRAM clock pin has its own buffer on the branch of its nearest
       register, and the flow checks clock slew at TT after the tree and
       after the ECO.
     - sign-off clocks check, the flow's TT clock slew report
   * - 20
     - The ``axi_clk`` tree reaches its registers about 440 ps before the
       ``clk`` registers that they exchange data with, so every crossing
       carries a chain of hold buffers (about 2,100 in all).
     - medium
     - A chain of buffers at the ``axi_clk`` root balances its crossing
       registers to the ``clk`` registers that they talk to.
     - ``make clock-relation``, ``make cell-breakdown`` (1,087 hold buffers
       left from ``axi_clk`` to ``clk``, balanced at SS only)
   * - 21
     - A clock gate placed beside its enable logic, up to 183 um from its
       registers, starts its branch with a long wire and clocks archive port
       registers 60 ps after the mean at FF against 50.
     - high
     - Gates farther than 20 um from the centre of their registers are moved
       there before the tree is built.
     - ``make port-clocks-top``, sign-off clocks check
   * - 22
     - The 100 ps setup reserve is not met at either level, yet both levels
       already meet the Vt mix, so the reserve buys nothing.
     - low
     - The margins that the closed levels keep and the recovery may spend
       are derived from the timers' differences (project plan, Vt plan).
     - sign-off slack check, ``make flat-timing``
   * - 23
     - Recovered to 3 ps of setup, the tile's own register paths read up to
       11.4 ps lower inside the top's flat timing than in the tile alone,
       and missed setup there by 8.4 ps in every copy, while the top's
       sign-off, which times the tiles by their views, cannot see it.
     - high
     - The tile's recovery keeps 15 ps of setup (project plan, Vt plan), and
       the recovered top is held to flat timing in both modes at SS and FF.
       The recovered top then missed the sign-off's setup twice (-2.1 and
       -0.9 ps) at floors of 5 and 9 ps: the layout tool's extraction read
       its long paths up to 24 ps faster than the sign-off's, which gives
       each via its resistance. The recovery and the recovered views are
       now timed on OpenROAD's extraction with that resistance, which equals
       the sign-off's.
     - ``make flat-timing-eco`` (runs/top_vt_eco_01.rst, top_vt_eco_02),
       sign-off slack check (top_vt_eco_05: +9.0 ps at SS)

4 Findings on the clock structure of release 1.1
================================================

The plan for the top's new clock structure and scan order was reviewed
before it was built. The three faults below were found in it and fixed in
the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - Six tile rows give three pairs centred at 178.74, 328.86 and
       478.98 um. A root at the array's centre height split north and south
       reaches the outer taps over 150 um more wire than the middle one,
       45 to 70 ps at SS, which the issue registers and the track merge
       take as skew.
     - high
     - Three branches of equal wire and equal buffers from the root, the
       middle one folded inside the spine, so each tap sits one identical
       branch below the root. The taps must arrive within 15 ps at SS and
       FF.
     - the tap arrivals in the clock tree and ECO stages' trunk reports
       (8.6 ps at SS and 5.3 ps at FF on extracted wires, top_route_05), sign-off
       slack check
   * - 25
     - Scan chains ordered by clock arrival alone put groups about 1 ps
       apart next to each other whose clocks part at the root, where 5% OCV
       on the non-common latency and the 8 ps uncertainty reverse the order
       at FF on extracted wires.
     - high
     - Groups on a leaf net follow the tree depth first, siblings adjacent.
       A link still short of the hold margin takes a lock-up latch clocked
       by the launching group. The order is checked again after routing.
     - the scan order report of the clock tree stage and the scan link
       reports of the routing and ECO stages (top_route_05), ``make
       scan-sim-top``
   * - 26
     - The two clocks enter on separate pins, so no common path removes
       on-chip variation: matching mean arrivals leaves 32 ps on every
       crossing at FF, and 212 endpoints at two to four buffers each exceed
       the budget.
     - medium
     - The crossing registers stand about 32 ps apart at FF toward the
       direction with more endpoints, and the worst register pair is
       bounded rather than the means.
     - ``make clock-relation``, ``make cell-breakdown`` (hold buffers on
       paths between the two clocks, both directions)
