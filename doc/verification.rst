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
Configuration load              Five words into an idle bank, one a cycle with gaps. A bank
                                is idle when its frame has closed and every result of it has
                                left. After half of the frames the bank is first filled with
                                random values and reloaded before its next frame.
Hold                            Pulses of 1 to 10 cycles, starting on 7% of the free cycles.
                                The slot on the bus stays until an edge without hold.
Reset                           2 to 4 cycles. Hold may be high on the first reset edge only,
                                as the group's hold register is cleared by that edge.
Idle inputs                     Random data on every bus whose strobe is low
=============================== ==============================================================

2.2 Checks
----------

Every slot that must produce a strobe enters an event list with the number of
hold-free edges up to the edge that took it. The first strobe gives the
latency ``N``. From then on, in each cycle after a hold-free edge, the event
that is exactly ``N`` hold-free edges old must be seen, with ``res_valid``,
``res_last`` and ``res_frame_end`` as expected, and no strobe may be seen at
any other time. A result is compared bit for bit with the model's curvature,
chi-square and pass bit and with the slot's kind, bank and three indices.
After a held edge and after a reset edge no strobe may be seen. A run fails if
a hold never met a first slot, a last slot, a frame-end slot, a doublet load,
a configuration load or a result about to leave.

``FIGURE tile_latency_cycles N`` is the number of edges from the one that
loads the input register with a slot to the one that loads the output
register with its result, hold edges not counted. The strobe is seen in the
cycle after the second of these edges. The measured latency is the same in
every run and must not exceed 36.

2.3 Runs
--------

The tile runs are listed below.

======================= ============================================================ ===========
Run                     Covers                                                       Seconds
======================= ============================================================ ===========
test=latency            Every vector, no hold or gaps, earliest loads. Latency       < 1
                        figure.
test=hold seed=1..3     Random holds at every phase, bubbles, stray and late loads,  < 1 each
                        idle rounds, bank scrambling and reloads while held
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
                until taken. A start word waits until its frame's set is committed.
Configuration   For each frame: writes the six staging registers, waits until the previous
                frame's start word is taken, writes ``COMMIT``, waits for the response and
                then opens the frame's start word. In the configuration runs the staging
                writes may come before that start word and the commit comes at a random
                cycle of the previous frame.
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
=================== ==========================================================================

After ``rst_n`` alone the play list restarts with the frame whose set is still
committed, and its start word is offered from the first cycle after the pin
rises. After ``axi_rst_n`` alone a read is queued before the pin rises, the
staging and committed registers must read zero, and every frame not yet
started is committed again. Frames started before an ``axi_rst_n`` keep their
snapshot and are checked as usual.

``FIGURE fit_rate_gfps`` is the number of fitted triplets in the trailers
divided by the time in nanoseconds from the edge that accepted the first hit
word to the edge that took the last trailer. It includes the loading of the
first frame and the drain of the last.

3.3 Runs
--------

The top runs are listed below. Together they take about 20 s in Verilator.

======================= =================================================================== =======
Run                     Covers                                                              Seconds
======================= =================================================================== =======
test=workload           Case ``workload`` (ten frames at a Poisson mean of 3) back to back,     2
                        ``hit_valid`` and ``trk_ready`` always high, commits during the
                        previous frame. Rate figure.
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
                                                    long ``trk_ready``-low spans)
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
=================================================== ==========================================

The phase order of a round in the top is fixed by the specification, section
5.3, so the top covers phase order only through the tile runs. A hold that
meets a particular phase of an SRAM read cannot be forced from the ports. The
random and limits runs raise many holds through track backpressure, and a lost
or repeated outer hit would show as a wrong count or track.
