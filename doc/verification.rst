.. ============================================================================
.. verification.rst
.. Testbenches, runs and what they check
.. ============================================================================

=====================================================
Bujum-TFP triplet fit processor: verification
=====================================================

1 Testbenches
=============

Two self-checking testbenches are written from the specification and the
interface document, and compare the design with the fixed-point model through
the vectors in ``tests/cases``, which ``tests/gen_cases.py`` generates from the
model. ``tb/tfp_tile_tb.sv`` drives one ``tfp_tile``. ``tb/tfp_top_tb.sv``
drives ``tfp_top`` at its ports. Both run in Verilator (``--binary --timing``)
and in the four-state simulator, select a run with ``+test=NAME`` and
``+seed=N``, and take the clock period from ``+period_ns``. A run passes when
its last line is ``BENCH PASS``. A missing or empty vector file fails the run.
A top run may name several tests separated by commas (``+test=A,B``). Each
test after the first starts from both resets, as at power-up.

Inputs change at the falling edge of ``clk``. Outputs are sampled 10 ps later,
which gives the values that the next rising edge sees, so a handshake is
counted on the edge at which both sides were high. Both benches use their own
random generator, seeded from ``+seed``, and every run has a cycle watchdog
and a time watchdog. A top run stops at its twentieth failure.

2 Tile testbench
================

2.1 Stimulus
------------

The bench loads the vector cases ``tile_random`` and ``tile_tracks`` and
builds a slot program from them. Vectors of one bank form frames of 4 to 64
vectors, closed by a frame-end slot, and frames alternate between the banks.
Inside a frame, vectors that share a doublet form rounds of 1 to 24 outer
hits, with ``iss_first`` on the first slot and ``iss_last`` on the last. The
phase order of a round is layer 1 first, layer 4 first or mixed, chosen at
random.

The rules that the bench keeps are listed below.

=============================== ==============================================================
Item                            Rule
=============================== ==============================================================
Doublet load                    On bus A or B at random, on an edge after the swap of the
                                previous round and before the swap of its own round, never
                                on the edge of a swap
Stray load                      A load with random data on a free edge, later overwritten by
                                the real load of the same round
Idle round                      A round with no load, which must report only ``res_last``
Configuration load              Five words into an idle bank, one a cycle with gaps, with the
                                addresses in a random order. A bank is idle when its frame has
                                closed and every result of it has left. After half of the
                                frames the bank is first filled with random values and
                                reloaded before its next frame.
Void configuration load         ``cfg_addr`` 5 to 7 with random data into either bank, on 4%
                                of the cycles without a real load, which must change nothing
Hold                            Pulses of 1 to 10 cycles, starting on 7% of the free cycles.
                                The slot on the bus stays until an edge without hold.
Reset                           2 to 4 cycles. Hold may be high on the first reset edge only,
                                as the group's hold register is cleared by that edge.
Idle inputs                     Random data on every bus whose strobe is low
=============================== ==============================================================

2.2 Crafted vectors
-------------------

The case vectors seldom land near a rounding tie or a saturation limit, so
an error in a low bit of a partial product can pass them. The bench
therefore holds its own copy of the fit arithmetic of the specification,
section 4. At the start of every run it is compared with every case vector,
and a single difference fails the run. It then predicts the crafted cases
below, which are played like the others. A run also fails when a crafted
target is not reached.

The crafted cases are listed below.

==================== ======================================================================
Case                 Contents
==================== ======================================================================
crafted              From 300,000 random triplets, the four nearest to a rounding tie in
                     each step (``p1``, ``phi``, ``kappa``, ``t1``, ``t2``, ``phi16`` and
                     ``theta16`` on either sign, and ``chi2``), the four nearest to each
                     limit of ``kappa`` and four beyond each. Then one triplet for every
                     rounded ``theta16`` from 32,762 to 32,769 and from -32,770 to -32,763,
                     with weights that keep ``chi2`` below saturation there. Each bank's
                     cut equals the ``chi2`` of one of its triplets.
kappa offsets        72 triplets whose product ``phi * r3`` lies ``2**j`` below or above
                     a rounding tie in magnitude, for j = 0 to 17 and either sign. Hits A
                     and C fix ``r3``, and B is moved until ``phi`` takes the one value
                     that gives the offset.
chi2 offsets 0 to 11 47 triplets whose weighted sum lies at a rounding tie or ``2**j``
                     below or above it, for j = 0 to 22. The weights of each bank and kind
                     are solved for one triplet, so each case holds four.
==================== ======================================================================

2.3 Checks
----------

Every slot that must produce a strobe enters an event list with the number of
hold-free edges up to the edge that took it. The first strobe gives the
latency ``N``. From then on, in each cycle after a hold-free edge, the event
that is exactly ``N`` hold-free edges old must be seen, with ``res_valid``,
``res_last`` and ``res_frame_end`` as expected, and no strobe may be seen at
any other time. A result is compared bit for bit with the model's curvature,
chi-square and pass bit and with the slot's kind, bank and three indices.
A marker strobe without a fit must carry its slot's kind, bank and outer
hit index.
After a held edge and after a reset edge no strobe may be seen. A run fails if
a hold never met a first slot, a last slot, a frame-end slot, a doublet load,
a configuration load or a result about to leave.

``FIGURE tile_latency_cycles N`` is the number of edges from the one that
loads the input register with a slot to the one that loads the output
register with its result, hold edges not counted. The strobe is seen in the
cycle after the second of these edges. The measured latency is the same in
every run and must not exceed 36.

2.4 Runs
--------

The tile runs are listed below. Every run plays the two cases and the crafted
cases, and all five take about 1.1 s in Verilator.

======================= ============================================================ ===========
Run                     Covers                                                       Seconds
======================= ============================================================ ===========
test=latency            Every vector, no hold or gaps, earliest loads. Latency       < 1
                        figure.
test=hold seed=1..3     Random holds at every phase, bubbles, stray and late loads,  < 1 each
                        void configuration loads, idle rounds, bank scrambling and
                        reloads while held
test=reset seed=4       As hold, with a reset in mid-stream and the whole program    < 1
                        replayed after it
======================= ============================================================ ===========

3 Top testbench
===============

3.1 Clocks and agents
---------------------

``clk`` has the period from ``+period_ns``. ``axi_clk`` is generated in the
same process and toggles on every rising edge of ``clk``, so it is ``clk``
divided by two and rises with every second rising edge. The agents of the
bench are listed below.

=============== ==============================================================================
Agent           Behaviour
=============== ==============================================================================
Hit source      Sends the words of a play list of frames, each frame with the stray words
                charged to it, with ``hit_valid`` high on a set share of cycles. A word stays
                until taken. A start word waits until its frame's set is committed. A frame's
                first word can wait a set number of idle cycles after the previous frame.
Configuration   For each frame: writes the six staging registers, waits until the previous
                frame's start word is taken, writes ``COMMIT``, waits for the response and
                then opens the frame's start word. In the configuration runs the staging
                writes may come before that start word and the commit comes at a random
                cycle of the previous frame. Where every frame of a test uses one set, it is
                committed once and every start word is open from then on.
AXI4-Lite       One request at a time (a write and a read together in one request where
                tested), with random gaps between address and data and random delays of
                ``s_axi_bready`` and ``s_axi_rready`` where tested
Track sink      ``trk_ready`` always high, random, or random with spans of 100 to 1,500
                cycles low
Archive source  A random word with ``arc_in_valid`` high on 80% of the cycles
Resets          Pins fall at a random point of a ``clk`` cycle, away from the edges
=============== ==============================================================================

3.2 Checks
----------

The checks of the top bench are listed below.

=================== ==========================================================================
Check               Rule
=================== ==========================================================================
Tracks              Each frame is compared as a multiset with the model: tracks in any order,
                    then the trailer word, bit for bit. The frame number is the count of
                    start words accepted since ``rst_n`` modulo 256. No word of frame ``n+1``
                    may come before the trailer of frame ``n``.
Track port          ``trk_valid`` and the word hold until taken
Hit port            ``hit_ready`` does not change with ``hit_valid`` inside a cycle
AXI4-Lite           Responses as in the interface document, section 2. Write response only
                    after both halves, read data only after the address. ``s_axi_bvalid``
                    and ``s_axi_rvalid`` hold their response until taken. A read taken up to
                    the edge at which ``s_axi_bvalid`` rises returns the old value.
Archive bus         ``arc_out_valid`` equals ``arc_in_valid`` two cycles earlier in every
                    cycle, and ``arc_out_data`` the data of that cycle whenever valid
Reset masks         While the logic behind a port is in reset, that is in the cycles after
                    the second edge of its clock at which the pin was low, ``hit_ready``,
                    ``trk_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
                    ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. The bench keeps every
                    valid and ready of its own high meanwhile.
Registers           ``ID``, ``FRAMES`` after every play list, staging and committed values
                    after each reset
Unknown values      No ready or valid of a port is unknown outside reset
Merge order         In each frame of the case ``merge_order``, while all three anchors have
                    tracks left, no anchor waits more than 24 tracks for one of its own
=================== ==========================================================================

Every port check starts once the reset of the port's domain has been seen
asserted for the first time, since the ports are undefined from power-up
until then. From a random start state the link lanes' two assertions can
still fire on the first edge, before that reset, because their state is
random there. Four-state runs start them with an unknown reset and pass.

After ``rst_n`` alone the play list restarts with the frame whose set is still
committed, and its start word is offered from the first cycle after the pin
rises. After ``axi_rst_n`` alone a read is queued before the pin rises, the
staging and committed registers must read zero, and every frame not yet
started is committed again. Frames started before an ``axi_rst_n`` keep their
snapshot and are checked as usual.

The merge order check follows from the specification, section 5.6. A frame
of ``merge_order`` holds three equal anchors of 768 tracks each, so every
group takes one, and with cut and window at their maxima each group offers a
word in every second cycle, more than its third of the track port. The frame
merge serves the groups in round robin, so a group whose path is full waits
for at most two words of the others. The bench finds a track's anchor from
the bin of its layer-2 hit and measures each anchor's longest wait from the
point at which all three have sent a track to the last track of the first
anchor to finish. The RTL gives at most 6. A merge that favours one group
lets another wait until that group's anchor is done.

``FIGURE fit_rate_gfps`` is the sustained rate of the specification,
section 6: the fitted triplets in the trailers of frames 2 to N divided by
the time in nanoseconds between the edges that took the trailers of frame 1
and frame N. ``FIGURE fit_rate_end_to_end_gfps`` divides the fitted
triplets of every frame by the time from the edge that accepted the first
hit word to the edge that took the last trailer, so it also holds the
writing of the first frame and the drain of the last. The run fails when a
trailer is missing or fewer than three frames are played.

3.3 Runs
--------

The top runs are listed below. In Verilator they took 44 s together in run
``h_bench_top``, at a machine load average of about 11. The run before case
``merge_order`` was added (``h_r9_top``) took 31 s, with ``open_cut`` at 1.9 s
against 3.8 s. The tests ``held_group`` and ``start_drops`` follow ``open_cut``
and ``limits`` in the runs ``test=open_cut,held_group`` and
``test=limits,start_drops``, because the sign-off takes at most twelve runs.

======================= =================================================================== =======
Run                     Covers                                                              Seconds
======================= =================================================================== =======
test=workload           Case ``workload`` (ten frames at a Poisson mean of 3) back to back,     2
                        ``hit_valid`` and ``trk_ready`` always high, commits during the
                        previous frame. Rate figures.
test=low_occupancy      Case ``low_occupancy`` (mean of 1), 90% valid and ready                <1
test=random seed=3, 4   Cases ``random``, ``buffer_reuse`` and ``same_layer``: random hits,     4
                        invalid tags, random sets, full bins in every frame on both
                        buffers, both hits of every word in one layer, 60% valid and
                        ready with long ``trk_ready``-low spans
test=limits             Case ``limits``: stray words, a frame closed by a start word, a         4
                        one-word frame, empty frames, a frame beyond index 4095,
                        saturated counts, pairing overflow, maximum cut and window,
                        frame number wrap, long ``trk_ready``-low spans
test=config             Commits at random cycles of the previous frame, staging writes          2
                        before the previous start word, random AXI gaps. Then frames 0
                        and 1 short with ``trk_ready`` low, frames 2 and 3 committed with
                        different sets while frame 2 waits for its bank.
test=axi                Reset values, writes with every strobe pattern, read-only,              <1
                        write-only and unmapped addresses, COMMIT without effect, address
                        bits 1:0, channel orders, slow response takers, a write and a
                        read on one edge, then frames
test=reset_core         ``rst_n`` alone three times in mid-traffic for 4 to 20 ns, with         1
                        the archive bus streaming and a start word in the first cycle
                        after. Committed set kept.
test=reset_axi          ``axi_rst_n`` alone three times in mid-traffic for 8 to 24 ns,          1
                        with a read in the first cycle after
test=reset_min          Minimum lengths (4 ns and 8 ns), ``rst_n``, ``axi_rst_n`` and both      1
                        together, asserted 1 to 9 ``clk`` cycles after a COMMIT request
                        starts
test=open_cut           Case ``open_cut``: cut and window at their maxima, at most four         4
                        outer hits of a kind in any window, weights of a kind adding up
                        to at most 511. Every fitted triplet passes and pairs with every
                        result of the other kind, so each result's ``kappa`` and ``chi2``
                        reach the port in one to four tracks (12,003 tracks in ten frames).
                        Hits lie 1,024 to 5,800 counts from one point a frame, and a
                        fifth of them 64 to 46,000 counts, which gives chords below the
                        reciprocal's saturation, turns beyond 30 degrees and saturated
                        ``phi16``, ``theta16`` and ``kappa``. 90% valid and ready,
                        commits at random cycles of the previous frame. Then case
                        ``merge_order`` (two frames of 2,304 tracks) with the merge
                        order check.
test=pair_drops         Case ``pair_drops``: full bins, cut at its maximum, window 0.           3
                        Three anchors of 22,528 drops, one for each group, whose sum
                        saturates ``pair_drops`` and falls below the limit if any group
                        loses 4,096. Then one anchor of 67,584 drops, which saturates
                        its group's count.
test=held_group         Case ``held_group``: zero weights, cut and window at their maxima,     <1
                        two frames in bins 28 to 31 sent back to back with ``hit_valid``
                        and ``trk_ready`` always high (784 tracks). A held group must not
                        keep the others from their round loads. The frames must end
                        within 10,000 cycles.
test=start_drops        Case ``start_drops``: a one-word frame with a layer-2 and a layer-3    <1
                        hit, then a start word whose slot 0 has layer code 6 or 7 or
                        reserved bits set. The second word follows 0 to 3 idle cycles
                        after an end word or inside an open frame, with the pair's first
                        frame in either buffer. The drop counts in the second frame only.
======================= =================================================================== =======

4 Coverage of the design review
===============================

The findings of the design review and the review cases are covered as listed
below. Findings 8 to 11 concern the floorplan, the cell counts, timing and the
supply grid and are not testbench items.

=================================================== ==========================================
Finding or case                                     Covered by
=================================================== ==========================================
1 Throughput at realistic occupancy                 workload (rate figure), low_occupancy
2 Configuration applied to the wrong frame          config, reset_min, reset_axi
3 Hold freezes a stage that feeds a running one     tile hold and reset runs
4 Platform SRAM model ORs writes                    random (buffer_reuse, same_layer), with
                                                    the project's overwriting macro model
5 Lane queue headroom                               limits, random (maximum cut and window,
                                                    long ``trk_ready``-low spans), open_cut
                                                    (up to 16 tracks a doublet)
6 SRAM read in flight lost at hold                  random, limits (holds from track
                                                    backpressure, every hit index checked)
7 Handshake on the edge that applies reset          reset masks in reset_core, reset_axi,
                                                    reset_min and at power-on
Hold with doublet and configuration loads           tile hold runs (hold coverage check)
Track set independent of phase order and            tile runs (random phase order), top runs
``trk_ready`` timing                                with random ``trk_ready``
Frames 2 and 3 with different committed sets        config (held-bank case)
Throughput against 11.4 G fits/s                    workload
``rst_n`` alone while the archive bus streams       reset_core, reset_min (archive check in
                                                    every cycle)
Frames with an odd hit count, empty frames          limits (run fails without both)
Rounding ties and saturation limits of the fit      tile crafted cases (section 2.2)
Configuration load order and void addresses         tile runs (random order, ``cfg_addr`` 5
                                                    to 7)
Marker slot fields at the tile's result ports       tile runs
Fit results of every tile at the track port         open_cut
``pair_drops`` beyond 4,096, saturated in a group   pair_drops
and in the frame's sum
Round robin among the groups at the frame merge     open_cut (case ``merge_order``)
Round loads of the other groups while one is held   held_group
Hit drops of a start word charged to its own frame  start_drops
=================================================== ==========================================

The phase order of a round in the top is fixed by the specification, section
5.3, so the top covers phase order only through the tile runs. A hold that
meets a particular phase of an SRAM read cannot be forced from the ports. The
random and limits runs raise many holds through track backpressure, and a lost
or repeated outer hit would show as a wrong count or track.

5 Coverage and mutants
======================

Coverage and mutants were measured with the sign-off command on RTL, one
level at a time (checks lock, design, bench, coverage and mutants, four
threads). The results are given below. The tile columns are taken before and
after the tile bench gained the crafted cases, the random configuration
order, the void configuration loads and the marker check. The top columns
are taken before and after the runs ``open_cut`` and ``pair_drops`` were
added, with the same draw of mutants.

=========================== =============== =============== ================= =================
Measure                     Tile before     Tile after      Top before        Top after
=========================== =============== =============== ================= =================
Lines                       97.9% (467/477) 98.3% (469/477) 98.9% (1366/1381) 99.4% (1373/1381)
Branches                    98.5% (323/328) 98.8% (324/328) 98.8% (719/728)   99.3% (723/728)
Mutants, all (bar 26 of 30) 26              29              26                29
Mutants, control (14 of 20) 19              20              19                19
Bench time, all runs        0.6 s           1.1 s           18.0 s            20.5 s
=========================== =============== =============== ================= =================

A second draw of the tile's mutants (``--seed 2``) was caught 30 of 30 and
20 of 20. The tile lines that no run reaches are the saturations of ``p1``
and ``phi`` in ``tfp_curvature``. With 16-bit coordinates ``|p1|`` stays
below the length of chord 2 (at most 92,682 counts) and ``|phi|`` near
``2**20``, so neither limit can be met. The top misses the same lines and
the saturation of ``hit_drops``, a long counter that needs a frame of about
34,000 words.

Before the two runs were added, three top mutants survived because no case
carried their tile's result to the track port or dropped enough results in
one group. They are caught as listed below.

========================================================= ===============
Mutant                                                    Caught by
========================================================= ===============
``u_tile[2]`` ``phi16`` upper limit 32,735 for 32,767     open_cut
``u_tile[6]`` bit 6 of the chord 2 reciprocal's seed high open_cut
group 0 pair-drop count, bit 12 held low                  pair_drops
========================================================= ===============

The three survivors of that draw were then answered, with the sign-off
checks bench and mutants on three threads (runs ``h_mut_tile`` and
``h_mut_top``, same draw). The tile caught 29 of 30 and 20 of 20. The top
caught 29 of 30 (9 by a hang) and 20 of 20 (8 by a hang), after three
mutants had been set aside by the sign-off's rule for a RAM's idle pins and
redrawn. One survivor remains at each level. The outcome for each is listed
below.

========================================== ====================================================
Survivor                                   Outcome
========================================== ====================================================
tile: ``tfp_chi2_cut`` bit 7 of            Equivalent, proved. The saturation compare reads only
``rounded`` forced high in                 bits 22 to 16. ``make mutant-proof-chi2`` proves the
``rounded > 65535``                        placed tile netlist equal to the RTL and to the
                                           mutated RTL copy (18 s and 19 s on three threads,
                                           34 s and 36 s on one), with ``scan_en`` held
                                           low. It stays a survivor of the sign-off check,
                                           whose own proof stops at eight cycles.
                                           Both proofs are of the kind that
                                           ``make equivalence-tile`` runs, in which every
                                           start state of the netlist acts as some start
                                           state of the RTL.
top: ``u_sram[1]`` chip enable held high   Invisible at the ports, not proved. The macro then
                                           reads in every cycle without an access. The write
                                           enable rises only with an access, so no word
                                           changes, and read data are taken only in the cycle
                                           after a read that the hit writer or the enumerator
                                           issued (specification, section 5.2). An extra read
                                           replaces them only after that cycle. The proof is
                                           described below.
top: frame merge, ``any_track &            Caught by ``test=open_cut,seed=11`` (case
out_ready`` held low, round-robin          ``merge_order``, section 3.2). The merge then
pointer never advanced                     prefers group 0, then 1, then 2.
========================================== ====================================================

The new check and the proof were each seen to fail once on a bad input. The
merge order check was run on an RTL copy in which the frame merge alone
carried the mutant. It failed in both frames, with waits of 119 and 116
tracks against at most 6 on the RTL, in Verilator and in the simulator
alike. The proof script was run
with bit 16 of ``rounded`` cleared in the same compare instead, which
changes ``chi2`` for sums from 65,536 to 131,071, and the mutated copy was
found not equal (exit 1).

The top's chip-enable mutant needs the memories in the proof, because at
their pins the two designs differ. The top was synthesized with the macro
model read as logic (eight arrays of 32,768 bits) and the tiles as black
boxes, and this netlist was to be proved equal to the RTL and to the mutated
copy. That netlist holds 728,630 cells, 262,904 of them registers. The
proof against the unchanged RTL, which has to pass first, ran out of its
budget of 600 s on three threads without an answer, so the proof of the
mutated copy was stopped after about 270 s. Neither is a pass. The sign-off's
own rule for a RAM's idle pins does not finish on the top either, so the
mutant stays a survivor, invisible at the ports by the argument above.

A bench check was also tried. The SRAM model recorded each edge's chip and
write enables in a package, and the bench failed any edge at which an SRAM
was enabled with no frame of its buffer in flight (specification, section
5.3). It passed every run on the RTL, failed all twelve runs at cycle 12
with ``sram_ce[1]`` or ``sram_ce[6]`` held at 1, and the top's mutant check
on the default draw then caught 30 of 30 (2,327 s on one thread). It is not
part of the bench, since it observes pins inside the design, which the
sign-off's rule for benches excludes, and a channel from the model to the
bench would only hide that.
