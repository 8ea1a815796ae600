.. ============================================================================
.. plan.rst
.. Triplet fit processor specification and plan
.. ============================================================================

=====================================================
Bujum-TFP triplet fit processor: specification
=====================================================

1 Design
========

The triplet fit processor (TFP) fits hit triplets of one tracker sector with a
multiple-scattering helix model and links them into four-hit tracks. The hits
of a frame are binned by layer and azimuth into SRAM. Every triplet of the
search window is enumerated exactly once and fitted by one of ``N_TILES``
identical fit tiles, each of which accepts one triplet a cycle. The linker
joins a layer 1-2-3 triplet to a layer 2-3-4 triplet that shares hits 2 and 3
when their curvatures agree within the curvature window.

The block has two levels. ``tfp_tile`` is hardened once and placed
``N_TILES`` times. ``tfp_top`` holds the hit writer, eight SRAMs, the
enumerator, the issue pipeline, the linker, the configuration registers and
the archive bus pipeline. ``N_TILES`` is 12 (three groups of four tiles).

``N_TILES`` was set from the first syntheses of each level at SS. The tile
gave 29,306 cells and places at 30,068. The top without its tiles gave
42,431 cells and places at 60,715, most of the growth being placement
buffers on the broadcast buses and hold buffers. The block's placed count
is therefore about 421,000 cells with 12 tiles and about 542,000 with 16,
so 12 is the count nearer the 341,000 of the owner's estimate, and the rate
with 12 tiles stays above the 11.4 G fits/s target (section 6).

The tile and top sizes of the estimate (27,000 and 17,000 cells) are
replaced by the measured ones. The routed tile of tile_signoff_03 has
31,871 cells. The routed top of top_signoff_02 has 74,750 cells of its own,
4.4 times the estimate, for two reasons. Its synthesized netlist already
holds 42,544 cells, 16,281 of them flops, and the linker and the enumerator
each need about 15,000. The layout then adds 19,523 hold buffers, half of
them on the links of the scan chains and most of the rest after the input
ports, at the SRAM inputs and between ``axi_clk`` and ``clk`` (section
8.7).

2 Clocks, resets and modes
==========================

The clocks are listed below.

======== ======== ================= ============ ==================================
Clock    Port     Functional period Shift period Domain
======== ======== ================= ============ ==================================
clk      clk      1.0 ns            10 ns        everything except configuration
axi_clk  axi_clk  2.0 ns            10 ns        AXI4-Lite slave and its registers
======== ======== ================= ============ ==================================

``axi_clk`` is ``clk`` divided by two in the chip's clock unit and arrives
edge-aligned with every second rising edge of ``clk``. The two clocks are
related, so every transfer between them is a timed path and no synchronizer
is used for data.

Each domain has an active-low reset, ``rst_n`` for ``clk`` and ``axi_rst_n``
for ``axi_clk``. Each is asserted asynchronously at its pin, passes a
two-stage reset synchronizer (``tfp_sync``) and is used synchronously inside.
``test_mode`` selects the raw pin in place of the synchronizer output. Every
ready and every outgoing valid of a port is masked by its domain's
synchronized reset. ``rst_n`` has three such synchronizers: one beside the hit
port for the hit writer, one beside the track port for the linker, and one for
the rest of the ``clk`` domain. They sample the asynchronous pin hundreds of
micrometres apart, and nothing bounds the difference between those paths, so
their first stages can take one edge of the pin one ``clk`` edge apart. The
hit port, the track port and the rest of the core then enter and leave reset
up to one edge apart. No word is lost or doubled, because the first snapshot
after a release is taken two edges after ``hit_ready`` rises.

The table below gives what each reset alone does.

=========== ================================================ ===============================================
Reset       Clears                                           Leaves unchanged
=========== ================================================ ===============================================
rst_n       hit writer, bin counts, buffer states, frame     staging and committed configuration registers,
            counter, configuration snapshots, enumerator,    archive pipeline
            issue pipeline, tile valid bits, linker, track
            FIFO
axi_rst_n   AXI4-Lite channel state, staging and committed   snapshots already taken, every ``clk`` register
            configuration registers (to their reset values)
=========== ================================================ ===============================================

A synchronized reset is asserted from the second rising edge of its clock
after the pin falls, and the domain's registers take their reset values on
the third. Release follows the same two-edge delay. A core reset discards
the frames in the hit writer, the buffers and the pipeline, and frame numbers
restart at 0. An AXI4-Lite transfer in progress when ``axi_rst_n`` is
asserted is dropped without a response. A frame whose start word is accepted
while the committed registers hold their reset values takes those values.
From power-up until a domain's synchronized reset is first asserted, its
registers hold arbitrary values, so the valid and ready outputs of its ports
are undefined and must be ignored.

The minimum reset length is four cycles of the reset's own clock: two cycles
to pass the synchronizer and two cycles of internal reset, which clear every
valid bit, pointer and handshake register (all of them have a synchronous
reset). ``rst_n`` therefore must be held low for at least 4 ns and
``axi_rst_n`` for at least 8 ns.

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz from their pins, ``scan_en`` is high and drives the test enable of
every clock gate, and ``test_mode`` is high. Scan chains never mix the two
clock domains.

3 Data formats
==============

3.1 Hit
-------

A hit is 64 bits. Two hits travel in one 128-bit word on the hit port, the
first in bits 63:0.

======= ======= =======================================================
Bits    Field   Meaning
======= ======= =======================================================
15:0    x       signed, 4 um a count
31:16   y       signed, 4 um a count
47:32   z       signed, 4 um a count
63:48   tag     layer and bin, see below
======= ======= =======================================================

The 16-bit tag occupies bits 63:48. Its fields are given below.

========= ======== ==========================================================
Tag bits  Field    Meaning
========= ======== ==========================================================
15:13     layer    0: empty slot, 1 to 4: layer 1 to 4, 5 to 7: invalid
12:8      bin      azimuthal bin, 0 to 31
7:0       reserved must be zero
========= ======== ==========================================================

An empty slot (layer code 0) is neither stored nor counted, whatever its other
bits. A hit whose layer code is 5 to 7, whose reserved bits are not zero, whose
bin already holds 16 hits, or whose index exceeds 4095 is dropped and counted
as a hit drop.

A hit's index is its slot position in its frame: ``2 * beat + slot``, where
``beat`` counts the accepted words of the frame from 0 and ``slot`` is 0 for
bits 63:0 and 1 for bits 127:64. Empty and dropped slots advance the index.

A frame runs from an accepted start word (``hit_sof``) to the next accepted
end word (``hit_eof``), and a word with both markers is a frame of one word.
Frames are numbered in the order of their start words from 0 after
``rst_n``, and the frame field of a word is that number modulo 256. A bin
takes at most 16 hits a frame, in the order of their indexes.

Framing faults are handled as listed below. Each fault adds one to the
``malformed`` count of a frame, which saturates at 255. Dropped words store
no hit and do not count as hit drops.

=================================== ============================================ =================================
Word accepted                       Outcome                                      Charged to
=================================== ============================================ =================================
start word while a frame is open    the open frame ends after its previous word, the ended frame, one count
                                    and the start word starts the next frame
any other word while no frame is    dropped                                      the next frame
open, an end word included
=================================== ============================================ =================================

A start word inside an open frame is taken at the port like any other word,
but the next frame's buffer and snapshot may still be in use (section 5.3).
The hit writer therefore ends the open frame without consuming the word,
holds ``hit_ready`` low until that buffer is free, and then starts the frame
with the word exactly as after an end word.
The count does not wrap, so in a frame of more than 2048 words every hit from
word 2048 on is dropped. The hits of a bin keep their arrival order, slot 0 of
a word before slot 1, and this order is the slot order of section 5.3.

3.2 Stored hit and doublet
--------------------------

A binned hit is stored as 64 bits: ``{4'b0, index[11:0], z, y, x}``. A hit on
the internal buses is the low 60 bits of that word. A doublet is two such
hits, ``{h3[59:0], h2[59:0]}``, 120 bits.

3.3 Track word
--------------

Tracks leave on ``trk_data`` with ``trk_eof`` low.

========= ============ =====================================================
Bits      Field        Meaning
========= ============ =====================================================
11:0      index1       layer-1 hit (outer hit of the 1-2-3 triplet)
23:12     index2       layer-2 hit
35:24     index3       layer-3 hit
47:36     index4       layer-4 hit (outer hit of the 2-3-4 triplet)
65:48     curvature    signed, see section 4.6
81:66     chi2         unsigned, see section 4.6
89:82     frame        frame number
127:90    --           zero
========= ============ =====================================================

3.4 Trailer word
----------------

Every frame ends with one trailer word, ``trk_eof`` high, after all its
tracks.

========= ============== ====================================================
Bits      Field          Meaning
========= ============== ====================================================
23:0      fitted         triplets fitted in the frame
47:24     passed         triplets that passed the chi-square cut
63:48     tracks         tracks sent, saturating
79:64     pair_drops     passing results dropped by the pairing rule, saturating
95:80     hit_drops      hits dropped by the hit writer, saturating
103:96    frame          frame number
111:104   malformed      framing faults charged to the frame, saturating
127:112   --             zero
========= ============== ====================================================

3.5 Frames
----------

A frame starts with the word on which ``hit_sof`` is high and ends with the
word on which ``hit_eof`` is high, which may be the same word. Frames are
numbered in the order of their start words, from 0 after ``rst_n`` and modulo
256. The hit writer handles framing faults as shown below.

=========================== ================================================================
Fault                       Handling
=========================== ================================================================
start word in an open frame the open frame ends before this word and is charged one malformed
                            count, then the word starts the next frame once its buffer is free
word outside a frame        the word is dropped and one malformed count is charged to the
                            next frame that starts, whatever its ``hit_eof``
=========================== ================================================================

A frame ended by a start word is processed like any other.

4 Fit arithmetic
================

This section defines the tile's result bit for bit. All values are integers.
``rnd(v, n)`` divides ``v`` by ``2**n`` and rounds to the nearest integer,
ties away from zero (``rnd(v, 0) = v``). ``trunc(v, n)`` is ``floor(v / 2**n)``.
``sat(v, w)`` clamps ``v`` to the signed ``w``-bit range and ``usat(v, w)``
to ``[0, 2**w - 1]``.

4.1 Hit order
-------------

A triplet is the outer hit ``o`` and the doublet ``(h2, h3)``. The kind is 0
for a layer-1 outer hit and 1 for a layer-4 outer hit. The fit uses the hits
``(A, B, C)``: ``(o, h2, h3)`` for kind 0 and ``(h2, h3, o)`` for kind 1.

4.2 Chords
----------

::

    dx1 = xB - xA    dy1 = yB - yA    dz1 = zB - zA
    dx2 = xC - xB    dy2 = yC - yB    dz2 = zC - zB
    dx3 = xC - xA    dy3 = yC - yA
    s1 = dx1*dx1 + dy1*dy1            (34 bits unsigned)
    s2 = dx2*dx2 + dy2*dy2
    s3 = dx3*dx3 + dy3*dy3
    c  = dx1*dy2 - dy1*dx2            (35 bits signed)

4.3 Reciprocal square root
--------------------------

``r = rsqrt(s)`` approximates ``2**28 / sqrt(s)`` as an 18-bit unsigned
value. The seed table ``T`` has 256 entries of 17 bits, since every entry
lies below ``2**17`` (the largest is 130,817)::

    for i in 0..255:
        j = i mod 128
        m = (1 + (j + 0.5) / 128) * (2 if i >= 128 else 1)
        T[i] = round_half_up(2**17 / sqrt(m))

For ``s = 0`` the result is ``2**18 - 1``. Otherwise::

    p  = floor(log2(s))                  position of the leading one, 0..33
    e  = p - (p mod 2)                   even exponent
    h  = e / 2
    u  = s * 2**(16 - e)    if e <= 16   (exact)
    u  = trunc(s, e - 16)   if e > 16    u lies in [2**16, 2**18)
    i  = (p mod 2) * 128 + (trunc(u, 9 + (p mod 2)) mod 128)
    y  = T[i]
    two Newton-Raphson steps:
        a  = trunc(y * y, 17)
        b  = trunc(u * a, 16)
        d  = max(3 * 2**17 - b, 0)
        y  = usat(trunc(y * d, 18), 18)
    r  = usat(y * 2**(11 - h), 18)       if h <= 11
    r  = usat(rnd(y, h - 11), 18)        if h > 11

``r`` saturates for chords shorter than 1,024 counts (4.1 mm).

4.4 Curvature
-------------

::

    r1 = rsqrt(s1)    r2 = rsqrt(s2)    r3 = rsqrt(s3)
    p1    = sat(rnd(c * r1, 28), 20)          chord 2 length times the turn sine, counts
    phi   = sat(rnd(p1 * r2, 8), 22)          turn sine, 2**-20 a count
    kappa = sat(rnd(phi * r3, 19), 18)        curvature, 2**-28 per count of 4 um

``kappa`` is ``2 * c / (L1 * L2 * L3)``, the curvature of the circle through
the three hits in the transverse plane, positive for a counter-clockwise turn.

4.5 Kink angles
---------------

The transverse kink is the turn of the chord direction at the middle hit,
``phi`` above. The longitudinal kink is the change of the dip slope::

    t1    = sat(rnd(dz1 * r1, 8), 24)          dip slope of chord 1, 2**-20
    t2    = sat(rnd(dz2 * r2, 8), 24)
    theta = sat(t2 - t1, 22)                  2**-20
    phi16   = sat(rnd(phi, 4), 16)            2**-16
    theta16 = sat(rnd(theta, 4), 16)

4.6 Chi-square and cut
----------------------

The configuration gives, for each kind, a transverse weight ``w_phi`` and a
longitudinal weight ``w_theta`` (16 bits unsigned, 16 rad**-2 a count) and
one cut ``chi2_cut`` (16 bits unsigned)::

    chi2 = usat(rnd(w_phi[kind] * phi16**2 + w_theta[kind] * theta16**2, 24), 16)
    pass = chi2 <= chi2_cut

``chi2`` is in units of 1/16. The tile reports ``kappa`` and ``chi2`` of every
fitted triplet, and its pass bit.

A track joins a passing 1-2-3 result ``a`` and a passing 2-3-4 result ``b``
of one doublet when ``|kappa_a - kappa_b| <= curv_window``, with
``curv_window`` 18 bits unsigned. Its fields are::

    curvature = sat(rnd(kappa_a + kappa_b, 1), 18)
    chi2      = usat(chi2_a + chi2_b, 16)

5 Internal interfaces
=====================

5.1 Tile ports
--------------

The tile's ports are listed below. ``tfp_tile`` uses ``clk`` only.

================== ===== ====== ==========================================================
Port               Dir   Bits   Meaning
================== ===== ====== ==========================================================
clk                in    1      core clock
rst_n              in    1      synchronized reset from the top, active low, synchronous
scan_en            in    1      scan shift enable, clock gate test enable
scan_in            in    4      scan chain inputs
scan_out           out   4      scan chain outputs (driven once chains are stitched)
hold               in    1      the group's hold
iss_valid          in    1      an outer hit is issued
iss_kind           in    1      0: layer-1 outer hit, 1: layer-4 outer hit
iss_first          in    1      first outer hit of a round: swap the doublet registers
iss_last           in    1      last outer hit of a round
iss_frame_end      in    1      frame-end marker, with ``iss_valid`` low
iss_bank           in    1      configuration bank of the frame
iss_hit            in    60     outer hit, stored-hit format
dbl_a_data         in    120    doublet load bus A
dbl_a_load         in    1      load bus A into the second doublet register
dbl_b_data         in    120    doublet load bus B
dbl_b_load         in    1      load bus B into the second doublet register
cfg_valid          in    1      configuration load
cfg_bank           in    1      bank written
cfg_addr           in    3      0 w_phi kind 0, 1 w_theta kind 0, 2 w_phi kind 1,
                                3 w_theta kind 1, 4 chi2_cut
cfg_data           in    16     value
res_valid          out   1      a fitted triplet's result
res_pass           out   1      it passed the cut
res_kind           out   1      its kind
res_bank           out   1      its bank
res_last           out   1      result slot of the last outer hit of a round
res_frame_end      out   1      frame-end marker
res_outer_index    out   12     outer hit index
res_h2_index       out   12     doublet's layer-2 hit index
res_h3_index       out   12     doublet's layer-3 hit index
res_curv           out   18     kappa
res_chi2           out   16     chi2
================== ===== ====== ==========================================================

The tile has a current and a second doublet register. A load strobe writes
the second register and sets its valid bit. On an ``iss_first`` slot the
second register moves into the current one, its valid bit included, and the
second register's valid bit clears. A triplet is fitted when ``iss_valid`` is
high and the current doublet is valid. ``res_valid``, ``res_last`` and
``res_frame_end`` are one-cycle strobes in the cycle after the output register
loaded them, so no result is seen twice. ``res_last`` and ``res_frame_end``
are sent even when the tile had no doublet.

``hold`` freezes the input register and every pipeline stage on the edge at
which it is high. The load buses, the second doublet register and the
configuration banks ignore ``hold``. The latency from the input register to
the output register is fixed at ``TILE_LATENCY`` cycles (at most 36), with
hold cycles not counted.

5.1.1 Tile pipeline
~~~~~~~~~~~~~~~~~~~

``TILE_LATENCY`` is 21. A slot that the input register takes at edge ``e``
is loaded into the output register at edge ``e + 21`` when no hold
intervenes, and its strobes are high in the cycle after that edge. The input
register is stage 0 and the output register stage 21. No stage holds two
dependent multiplies. The products of sections 4.4 and 4.5 are formed as two
partial products of the halves of one factor, which the next stage adds,
rounds and saturates.

The steps of the longest chain, from the input register to the output
register, are listed below.

=============================================================================== ======== ======
Step                                                                            Stages   Cycles
=============================================================================== ======== ======
Chord differences                                                               1        1
Chord products, then squared lengths and cross product                          2 to 3   2
Reciprocal square roots: normalize, seed, two Newton-Raphson steps, denormalize 4 to 12  9
``p1``                                                                          13 to 14 2
``phi``                                                                         15 to 16 2
``phi16``                                                                       17       1
Squared angles and weights of the kind and bank                                 18       1
Weighted terms, then sum and rounding                                           19 to 20 2
Output register: ``chi2`` saturation and cut                                    21       1
Total                                                                                    21
=============================================================================== ======== ======

``kappa`` is formed in stages 17 and 18, and ``t1``, ``t2``, ``theta`` and
``theta16`` in stages 13 to 16, beside that chain. The weights are read at
stage 18 and the cut at stage 21, both from the bank of the slot.

The following tile behaviour is not fixed by the ports alone. When
``dbl_a_load`` and ``dbl_b_load`` are high in one cycle, bus A is loaded. An
``iss_first`` slot swaps the doublet registers whether or not ``iss_valid``
is high. A marker slot without a fit carries its ``iss_kind``, ``iss_bank``
and outer hit index to the result ports. A configuration load with
``cfg_addr`` 5 to 7 changes nothing.

5.2 Groups, issue and hold
--------------------------

Tile ``t`` belongs to group ``t / 4``. Each group has its own issue bus
(``iss_*`` above), registered at the enumerator's output, once in
``tfp_issue_pipe`` in the middle of the array, and at the tile's input
register. The doublet load buses and the configuration load bus pass the same
register stages and ignore ``hold``.

The linker drives ``hold[g]`` from a register. The enumerator's group stream
``g``, the group's issue pipeline registers and its four tiles all stop on the
edge at which ``hold[g]`` is high. The load buses and their strobes, the
tiles' second doublet registers and their idle configuration banks ignore
``hold``, so nothing sent on the shared buses is lost while one group is held.

A tile writes its second doublet register on the edge at which a strobe is at
its port, and swaps on the edge at which an ``iss_first`` slot is at its port
with ``hold`` low. The enumerator keeps the two apart for every tile: the
strobe for round ``r + 1`` is written at least five edges after the swap of
round ``r`` and at least one edge before the swap of round ``r + 1``, with
any hold in between. To do so it follows each group's ``iss_first`` bit
through a copy of the middle register that the same hold freezes, and starts
the next round's load no earlier than the cycle in which that marker meets
the tiles with ``hold`` low. A tile that gets no doublet for a round, which
happens only in an anchor's last round, swaps in an empty register and is
idle for that round.

While ``hold[g]`` is high the enumerator issues no new SRAM read for group
``g``. A read already issued is captured in the cycle after the read whatever
the hold, because the read stages never stall and the group's hit queue
reserves room for every read in flight.

5.3 Frames, buffers and banks
-----------------------------

Frame ``n`` is written into SRAM buffer ``n mod 2`` and uses configuration
bank ``n mod 2`` in the tiles and the linker. A start word is accepted only
while its buffer is free, that is, unused since ``rst_n`` or returned by the
enumerator. Between frames ``hit_ready`` therefore stays low until the
enumerator has returned the buffer of frame ``n-2``, which frame ``n`` needs.
Inside a frame ``hit_ready`` falls only when the hit writer's input buffer of
two words can fill, which happens while a layer's write queue (two entries)
lacks room or the previous frame's queues are still draining. A layer's queue
writes its SRAM through one port. A hit into the lower half of a word takes
that port for one cycle, and a hit into the upper half for three, in the
second of which a lower-half hit may be written. A word whose two hits go to
one layer, or a run of upper-half hits in one layer, can therefore lower
``hit_ready``.

The claim of a buffer is made on the edge that accepts the start word. A
start word inside an open frame is accepted whatever the state of its buffer,
so its claim is made on the first edge, from the one that accepts it, at
which the buffer is free, and ``hit_ready`` stays low until then. On the
``clk`` edge after the claim, the buffer's snapshot register is loaded from
the committed registers.
A frame therefore uses every COMMIT applied on or before the edge that claims
its buffer, and a COMMIT is applied on the ``axi_clk`` edge at which
``s_axi_bvalid`` rises for it. ``FRAMES`` counts a claim on the edge that
loads its snapshot.

A hit is written by read-modify-write when it goes into the upper half of a
word, because the macro has no write mask. The first hit of a word writes the
whole word with the upper half zero. A buffer is handed to the enumerator
(``frame_ready`` rises) once its frame's last word has been binned and every
write queue is empty. It is returned by a one-cycle ``frame_release`` when the
frame's last triplet has been issued, which also clears its bin counts. While
``frame_ready`` is high, the buffer's bin counts, frame information and
snapshot do not change.

The enumerator starts frame ``n`` when ``frame_ready[n mod 2]`` is high and
bank ``n mod 2`` is free. A bank is free after ``rst_n`` and after a
``bank_free`` pulse for it, which the linker sends once the frame that last
used the bank has sent its trailer. The enumerator then sends the buffer's
snapshot on the configuration load bus in five consecutive cycles,
``cfg_addr`` 0 to 4, and the linker's window and frame information on
``lnk_cfg_*`` in the first of them, before the frame's first triplet. After a
``frame_release`` the enumerator takes a new frame from that buffer only once
its ``frame_ready`` has been low, which the hit writer guarantees in the
cycle after the pulse.

The search window of anchor bin ``b`` is bins ``b-1`` to ``b+1`` clipped to 0
to 31. A group takes the lowest anchor bin of its frame that no group has
taken and whose doublet count and outer-hit count are both non-zero. Claims
are served one a cycle, in round-robin order of the groups. The group's four
tiles take the anchor's doublets in rounds of four, ordered by layer-2 slot,
then layer-3 bin, then layer-3 slot, so that tile ``j`` of the group holds
doublet ``4r + j`` in round ``r``. During a round every layer-1 hit of the
window is issued (kind 0), then every layer-4 hit (kind 1), each in bin and
slot order, with ``iss_first`` on the first and ``iss_last`` on the last.

A group that has no anchor left in its frame sends one ``iss_frame_end`` slot
(``iss_valid`` low, ``iss_bank`` the frame's bank) and goes on to the next
frame. Every group sends exactly one such slot for every frame, after its
last triplet of the frame and before its first of the next, also for a frame
in which it took no anchor. ``frame_release`` pulses two cycles after the
last group's frame-end slot has entered the enumerator's issue register.

5.4 Linker
----------

Each link lane takes its tile's results. For each round (one doublet) the
first four passing kind-0 results in stream order are stored; each of the
first four passing kind-1 results is compared with every stored entry, and
each match whose curvatures differ by at most ``curv_window`` becomes a track,
in entry order. Further passing results of either kind in the round are
dropped and counted in ``pair_drops``. Tracks of one frame may leave in any
order; every track of frame ``n`` leaves before frame ``n``'s trailer, and the
trailer before any track of frame ``n+1``.

5.5 Enumerator
--------------

The enumerator (``tfp_enumerator``) turns the bin counts and hits of a read
buffer into the groups' issue streams and the doublet loads. It is built from
the modules below. Every output to ``tfp_issue_pipe``, the linker and the
SRAMs is registered.

===================== ========= ===========================================================
Module                Instances Function
===================== ========= ===========================================================
``tfp_frame_sched``   1         frame start, bank load, anchor claims, buffer release
``tfp_doublet_gen``   1         doublets of a round onto the load buses, layer-2 and -3 reads
``tfp_group_stream``  G         anchor queue, window walk, fetch command, outer-hit reads,
                                window buffer, hit queue, issue register, swap marker
``tfp_window_buffer`` G         first words of the group's layer-1 and layer-4 windows
``tfp_outer_port``    2         read port of the two layer-1 or the two layer-4 SRAMs
``tfp_round_robin``   4         grant among the groups (claims, loads, outer ports)
===================== ========= ===========================================================

A group holds up to two anchors in its queue, the one it issues and the next.
It asks for the next anchor once every round of the queued anchors has been
loaded, which is one round before the last round is issued. The scheduler
answers three cycles later with the anchor's bin counts and round count
(``ceil(doublets / 4)``). A group that finds its frame exhausted gets a
frame-end entry, merged into its next anchor when the next frame is already
open. The scheduler selects the bin counts of one buffer a cycle. The anchor
mask of a new frame and the counts of a claim share that selection, so no
claim is granted in the cycle before the mask is taken. A claim's window
counts are found by shifting the buffer's bin counts by the anchor bin, one
stage for each bit of the bin.

Three engines work on the queue at their own pace. The doublet generator
loads round ``r + 1`` into the tiles' second registers while round ``r`` is
issued. The fetch walks the outer-hit words of the window in issue order and
runs ahead of the issue by up to six hits. The emitter moves one hit a
cycle from the hit queue to the issue register and holds a round's first hit
until the round's doublets are loaded.

Doublet generation
~~~~~~~~~~~~~~~~~~

The generator serves one group at a time, in round-robin order, and keeps
each group's position in its anchor between rounds. Each cycle it reads one
layer-2 word and one layer-3 word and loads two doublets on buses A and B
when both layer-3 hits of the word belong to the round, or one on bus A
otherwise. A round of four doublets therefore takes two to four cycles, and
the next group starts in the cycle after. The first strobe enters the output
register four cycles after the load is granted. At the design occupancy the
generator is busy 43% of the time. A group may ask for the next round's load
in the cycle before its tiles swap, on the strength of its swap marker. Such a
request is cancelled after arbitration when the group's ``hold`` is high, and
the generator then starts no load in that cycle, which keeps ``hold`` off the
path from the grant to the generator's cursor.

Outer-hit reads and window buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first round of an anchor the group reads its layer-1 and layer-4
windows from the SRAM and keeps the first four words of each in its window
buffer. Later rounds read the kept words from flops and reread from the SRAM
only the words beyond the fourth. The window walk prepares the next word in
the group's fetch command register, so the port arbiters see registered
requests only. The command leaves when its word can be taken. Each layer has
one read port shared by both buffers and all groups, which serves one read a
cycle from either buffer. A read is granted by the port's round-robin arbiter
in the cycle it is asked for, the address and buffer are registered, and the
word enters the hit queue three cycles after the grant. Every group selects
its word from the two layers' read data by layer alone. The read stages never
stall. The fetch asks for a word only when the queue has room for the word's
hits together with every hit in flight, counting the hit that leaves the
queue in the same cycle, and not while the group's ``hold`` is high.

A window buffer word holds two hits (120 bits), because bins start on word
boundaries. At a Poisson mean of 3 a layer's window fills 5.25 words on
average. The table below gives, for each buffer size, the share of windows
that do not fit and the words that a later round must reread.

============ ================================ ===================================
Buffer words Windows that do not fit          Words reread per later round (mean)
============ ================================ ===================================
4            67%                              1.40
6            20%                              0.31
8            2.4%                             0.03
============ ================================ ===================================

The buffer holds four words per layer. The rest of a larger window is reread
in every later round, which the hit queue absorbs at the design occupancy
(see the rates below). Hits are stored at 60 bits wherever they are kept. The
storage of the enumerator is listed below.

========================= ============================ =========
Storage                   Size                         Flops
========================= ============================ =========
Window buffers            3 x 2 layers x 4 x 120       2,880
Hit queues                3 x 6 x 66                   1,188
Anchor queues             3 x 2 x 66                   396
Fetch commands            3 x 20                       60
Issue registers           3 x 66                       198
Load bus registers        120 + 60 + 2 x 12 strobes    204
========================= ============================ =========

Bus B is loaded only together with bus A and always carries the same layer-2
hit, so it registers only its layer-3 hit and takes the layer-2 half from
bus A, in the enumerator and in ``tfp_issue_pipe`` alike. A queue entry holds
one hit and six flags. The queue has an even depth, so the two hits of a word
always go to entries of opposite parity and each parity has one write bus.

A word takes three cycles from the grant to the queue and carries up to two
hits, and the credit counts the hit that leaves in the same cycle, so four
entries would sustain one hit a cycle without port conflicts. The queue also
covers the wait for a port shared by three groups. At the design occupancy the
rate is 11.28 with four entries and 11.50 with six, so the queue holds six.

Bubbles
~~~~~~~

The cost of each change of round, anchor and frame is given below, for a
group that is not held. ``e`` is the edge at which a round's first slot
enters the issue register.

==================== ==================================================================
Change               Cost
==================== ==================================================================
Round                none when the round has at least 7 outer hits (9 when no two of
                     its doublets share a layer-3 word) and the generator is free. The
                     next first slot can enter at ``e + 7`` at the earliest.
Anchor               as a round. The next anchor is claimed one round ahead and its
                     words are fetched across the boundary.
Frame                one slot for ``iss_frame_end``, in each group
Bank load            none for the groups still in the previous frame. A new frame's
                     first claim follows its five configuration cycles.
Window overflow      none while the hit queue covers the wait for the SRAM port
==================== ==================================================================

The issue rate was measured with the enumerator, the issue pipeline and
behavioural tiles, SRAMs, hit writer and linker, over 300 frames written back
to back with Poisson occupancy and no hold, for three seeds. The mean of the
three is given below in fitted triplets a cycle (G fits/s at 1.0 GHz), against
the ideal of the same frames with no bubbles and no port conflicts.

================ ===================== =====================
Occupancy (mean) Measured              Ideal, same frames
================ ===================== =====================
1.5              9.15                  10.48
3 (design)       11.50                 11.56
5                11.72                 11.84
================ ===================== =====================

Below the design occupancy most rounds are shorter than seven outer hits, and
the time from a swap to the next round's loads sets the rate. Above it more
windows overflow the buffer, and the rereads meet at the single port of each
layer.

5.6 Linker
----------

The linker (``tfp_linker``) contains one link lane (``tfp_link_lane``) per
tile, placed beside its tile in the central spine, a merge, the frame counts
and a near register beside each group's lanes, and the group FIFOs, frame
merge, trailer and track FIFO in the north band. A tile's result strobes
enter its lane directly from the tile's output register. The linker adds
``scan_en`` to the ports of section 7 for the test enable of its clock gates.

A lane applies the pairing rule of section 5.4 as results arrive. It counts
the passing results of each kind in the round and clears both counts on
``res_last``. A passing kind-0 result is queued with its slot while fewer than
four are stored. A passing kind-1 result among the first four is queued with
its last slot, the number of stored entries less one, when there is at least
one stored entry, and is otherwise discarded, because it cannot pair. Every
other passing result is dropped and strobes the lane's drop signal, and
failing results are only counted. A frame-end marker is queued like a result.

The lane assumes the phase order of section 5.2, in which every kind-0 result
of a round precedes its kind-1 results. It stores kind-0 results and compares
kind-1 results only. A kind-0 result that followed a kind-1 result in the same
round would pair with later kind-1 results only.

A queue entry holds the marker, kind, bank, slot and doublet tag bits and a
46-bit payload, the outer index, ``kappa`` and ``chi2`` of the result. The
doublet indices are kept once a round in one of two doublet registers, which
the lane loads in turn with the first kind-1 result that it queues in a round.
The entry's tag names the register. Between the kind-1 entries of two rounds
lies at least one kind-0 entry of the later round, so a queue of three holds
kind-1 entries of at most two rounds and no register is reloaded while an
entry still names it. The queue is a ring with a one-hot read pointer.

The queue head is processed as follows. A kind-0 entry is written into its
slot of the pairing buffer in one cycle. A kind-1 entry stays at the head
while it is compared with the stored entries in slot order, one a cycle. A
match is offered to the group merge, and the comparison waits on that entry
until the merge takes the track. A kind-1 entry therefore takes one cycle for
each stored entry and one more for each track, at most 16 cycles a round on
comparison, which is less than a round lasts at the design occupancy (18 outer
hits). A frame-end marker is offered in the same way and leaves when the
merge takes it.

The queue holds three entries and the hold threshold is two. Each lane forms
its backlog for the next edge, from its entry count, the push of the current
cycle and the pop of a kind-0 head, which never waits. Other pops are not
counted, so the backlog never counts fewer entries than the queue will hold.
``hold[g]`` is registered from the OR of the backlogs of group ``g``. Let the
push that reaches the threshold happen at edge ``E0``. The hold register is
high from ``E0``, and the tiles' output registers stop at ``E1``, so only the
result that the tiles loaded at ``E0`` is still pushed, at ``E1``. At most one
result or marker arrives a cycle, so the round trip is one entry and the queue
needs the threshold plus one. A threshold of two keeps single results and
isolated tracks from holding a group, and a threshold of one would cost about
1.5% of the fit rate at the design occupancy.

The frame counts are kept for each group, because the four tiles of a group
share one issue stream and their lanes receive each frame-end marker in the
same cycle, which carries no result. Each cycle the group sums the four lanes'
``res_valid`` strobes, passing results and drop strobes into a register and
adds them to its counts in the next cycle. On a frame-end marker the counts
with that last sum added go into the lanes' markers, 16 bits to a lane: lane
``j`` of the group carries bits ``16 j`` to ``16 j + 15`` of ``{pair_drops,
passed, fitted}``. The counts then clear.

Each group's merge offers the tracks of its lanes in round-robin order. When
every one of its lanes offers a frame-end marker, it sends one marker with
the group's counts and takes all four. The merge forms the track's curvature
and chi-square (section 4.6) from the stored and compared results of the lane
that it takes. A near register beside the lanes and a FIFO of one entry in
the north band carry a group's words along the spine, so its wires run between
registers. The near register is ready when it is empty or the FIFO is ready,
and the FIFO's ready is a register, so a group passes one word every second
cycle. The workload at the design occupancy makes about one track in 80
cycles, and two groups together fill the track port.

The frame merge treats the three groups the same way and sums their counts.
A track takes the frame number from the frame information of its bank. A
marker becomes the frame's trailer (section 3.4) with the frame's track count
and the bank's frame information, and ``bank_free`` for its bank pulses in the
next cycle. Nothing in the linker reads the bank after that pulse. The track
FIFO holds two words, and its first entry drives ``trk_data``. ``trk_valid`` is
the FIFO's valid bit masked by ``rst_n``.

A merge waits only for frame-end markers. A lane that has not yet received the
marker of the oldest open frame holds only that frame's entries, which every
merge stage accepts, so its queue drains and its group's hold falls. A lane
that holds the marker needs nothing more from its group. A backlog of a later
frame can therefore hold only a group that has already delivered the markers
that the merges wait for, and the merge cannot deadlock.

A held group never keeps the other groups from what the groups share. Its
outer-hit fetch stands, so it asks neither outer-hit port for a read, and
each port's round-robin pointer moves on every grant. A claim is served in
the cycle of its grant and moves the claim pointer, and a group asks for no
claim while it holds two anchors. At the doublet generator a held group whose
second doublet registers are free is granted as usual, and its round load
ends within a bounded number of cycles because the generator and the load
buses ignore ``hold``. A held group whose next load waits on its swap marker
can still win the generator's arbiter. It then loses the cycle, and the
pointer passes it, so the next group that asks is granted in the following
cycle. The groups that the merges wait for therefore keep their round loads,
reads and claims while another group is held.

With ``trk_ready`` high, a frame's trailer is valid on ``trk_data`` at most
27 cycles after the last of the three groups' frame-end slots of the frame
enters its issue register. Two cycles are added for each track or trailer
word that leaves the track port in that time, and one for each cycle in which
``hold`` is high for any group. The 27 cycles are the issue pipeline (2), the
tile (21), the lane queue, the group merge, the group path and the frame
merge (one each). The time from the frame's last triplet has no bound of its
own, because another group can still be issuing the previous frame then.

The sizes and rules of the linker are given below.

=================== ==================================================================
Item                Value
=================== ==================================================================
Lane queue          3 entries of 52 bits, in a ring
Hold threshold      2 entries, counted one edge ahead
Hold round trip     1 entry
Pairing buffer      4 entries of 46 bits a lane
Doublet registers   2 of 24 bits a lane
Comparison          one stored entry a cycle, and one more cycle for each track
Group path          near register and a FIFO of 1 entry, one word every second cycle
Track FIFO          2 entries
Merge order         round robin among the lanes of a group and among the groups,
                    frames in order
=================== ==================================================================

The trailer counts are formed as follows.

=========== ======================================== ======================================
Field       Counted                                  Width
=========== ======================================== ======================================
fitted      ``res_valid`` strobes, in each group     24 bits, summed by the frame merge
passed      passing results, in each group           24 bits, summed by the frame merge
pair_drops  passing results dropped by the rule,     16 bits, saturating in each group and
            in each group                            in the sum
tracks      tracks entering the track FIFO           16 bits, saturating
=========== ======================================== ======================================

A frame has at most 24,576 doublets with 96 outer hits each, that is fewer than
``2**22`` triplets, so the fitted and passed sums cannot overflow.

6 Throughput
============

The design occupancy is a Poisson mean of 3 hits per bin per layer, the
sector's expected occupancy at the design luminosity. At that occupancy an
anchor has on average 3 layer-2 hits, 9 layer-3 hits in its window (27
doublets, seven rounds) and 18 outer hits a round. The model's anchor
scheduler, with no SRAM port conflicts, gives the rate against which the
workload run is compared.

The scheduler gives each free group the next anchor with work, in frame
order and across frame boundaries. A round lasts one cycle per outer hit of
its window, whatever the number of doublets in it, so the only loss is the
idle tiles of an anchor's last round. Occupancy must be Poisson for this
figure because a uniform occupancy of 2, 4 or 6 fills every round and hides
the loss. At lower occupancy most anchors have fewer than four doublets, and
the rate falls. The table below gives the rates from
``python3 model/tfp_model.py rate`` and the same with ``--tiles 16`` (2000
frames a row, seed 1), in fitted triplets a cycle, which is G fits/s at
1.0 GHz.

=================== ================ ================
Occupancy (mean)    12 tiles         16 tiles
=================== ================ ================
3 (design)          11.56            15.41
2                   11.05            14.73
1                   9.31             12.41
=================== ================ ================

The workload run measures the sustained rate at the ports. It streams
frames back to back with ``trk_ready`` high and divides the triplets fitted
in frames 2 to N, from their trailers, by the time between the trailers of
frame 1 and frame N. This leaves out the first frame's writing and the
pipeline's fill and drain, which a sustained rate does not contain.

7 Unit connections
==================

The signals between the units of ``tfp_top`` are listed below. ``G`` is the
number of groups and ``T`` is ``N_TILES``. SRAM ``k`` holds layer ``k / 2 + 1``
of buffer ``k mod 2``. Bin counts are packed as ``occ[(layer * 32 + bin) * 5
+: 5]`` with layer 0 to 3 for layers 1 to 4. A snapshot is packed as
``{curv_window[17:0], chi2_cut, w_theta_234, w_phi_234, w_theta_123,
w_phi_123}`` (98 bits, ``w_phi_123`` in bits 15:0) and frame information as
``{malformed[7:0], hit_drops[15:0], frame[7:0]}`` (32 bits).

=================================== ========================= ========================= ===========================================================
Signal                              From                      To                        Meaning
=================================== ========================= ========================= ===========================================================
frame_ready[1:0]                    tfp_hit_writer            tfp_enumerator, top mux   buffer holds a complete frame (level)
frame_release[1:0]                  tfp_enumerator            tfp_hit_writer            last triplet of the buffer's frame issued (pulse)
occ_0, occ_1 [639:0]                tfp_hit_writer            tfp_enumerator            bin counts of buffer 0 and 1
frame_info_0, frame_info_1 [31:0]   tfp_hit_writer            tfp_enumerator            frame information of buffer 0 and 1
snap_take[1:0]                      tfp_hit_writer            tfp_config                take the committed set into buffer's snapshot (pulse)
frames_accepted[15:0]               tfp_hit_writer            tfp_config                FRAMES register
snap_0, snap_1 [97:0]               tfp_config                tfp_enumerator            snapshot of buffer 0 and 1
wr_buf                              tfp_hit_writer            top mux                   buffer that the writer owns
wr_ce, wr_we [3:0]                  tfp_hit_writer            top mux                   writer port of each layer
wr_addr [31:0], wr_wdata [511:0]    tfp_hit_writer            top mux                   8 and 128 bits a layer
rd_ce [7:0], rd_addr [63:0]         tfp_enumerator            top mux                   enumerator port of each SRAM
sram_rdata [1023:0]                 SRAMs                     both                      128 bits an SRAM
iss_* (per group)                   tfp_enumerator            tfp_issue_pipe            group issue buses, registered
dbl_a_*, dbl_b_*, cfg_*             tfp_enumerator            tfp_issue_pipe            load buses, registered
lnk_cfg_valid, lnk_cfg_bank         tfp_enumerator            tfp_linker                linker bank load
lnk_cfg_window[17:0]                tfp_enumerator            tfp_linker
lnk_cfg_info[31:0]                  tfp_enumerator            tfp_linker
hold[G-1:0]                         tfp_linker                enumerator, pipe, tiles   group hold, from a register
bank_free[1:0]                      tfp_linker                tfp_enumerator            the bank's frame sent its trailer (pulse)
res_* (per tile)                    tfp_tile                  tfp_linker                tile results
=================================== ========================= ========================= ===========================================================

The top multiplexes each SRAM: the enumerator's port while ``frame_ready`` of
its buffer is high, the writer's port of its layer while ``wr_buf`` names its
buffer, and idle otherwise.

8 Floorplan and power
=====================

8.1 Tile outline
----------------

The tile outline follows from its synthesized netlist. With every flop
counted as its scan twin, the netlist of 29,306 cells and 4,562 flops covers
4,412.5 um2. At the specification's 58% utilization the core is 7,608 um2.
The core is twice as wide as it is tall, so the array of two columns stays
short and the tile's single pin edge is its short side. Rounded up to an even
number of 0.27 um rows and to 0.108 um steps, the core is 122.580 x 62.100 um
and the die 123.660 x 63.180 um, with a 0.54 um margin. The outline is
recomputed from each synthesis until RTL freeze. Port buffers, repair and
taps raise the placed utilization to about 60%. The floorplan check holds it
to 57 to 62%.

All 417 signal ports of the tile lie on its east edge on M4, two tracks
apart. From south to north they are ordered as configuration, doublet loads,
issue bus, controls and clock, results and scan. The supply pins are the M6
straps, which run the full width of the tile.

8.2 Array and die
-----------------

The twelve tiles stand in two columns of six rows on either side of the
spine. Tile ``t`` is placed in row ``t / 2`` and column ``t mod 2``, so each
group of four tiles fills two neighbouring rows and its hold and issue bus
stay local. The left column is placed R0 and the right column MY, so every
tile's pin edge faces the spine. The regions of the top are given below, in
um from the die's south-west corner.

=================== ============ ================================================================
Region              Size         Use
=================== ============ ================================================================
South band          103.68 high  configuration along the south edge, SRAM pairs, hit writer at
                                 the west end, enumerator under the spine
Tile array          271.404 x    two columns of 123.66 x 63.18 um tiles around the spine
                    438.48
Spine               24.084 wide  link lanes, middle issue registers, track merge, hold, clock trunk
Channels            11.88 high   archive bus on M4 and M6, supply straps
West, east margins  14.04 wide   archive stage registers, hit and archive pins, track pins
North band          21.60 high   track FIFO and output
Band gaps           5.94 high    between the array and each band
Die                 299.484 x
                    575.640
=================== ============ ================================================================

The spine carries about 650 vertical wires beside the second row. At about 30
usable tracks per um on M3, M5 and M7 together these need 22 um, so the spine
is 24.084 um (446 sites). The five channels between tile rows are 11.88 um
(44 rows), within the specification's 12 um. Each tile is then moved by at
most 0.024 um onto the top's M4 tracks, on which its pins lie, so the
channels measure 11.84 to 11.89 um. The archive bus needs about
100 of its 512 wires in each channel and band, against about 240 M4 tracks
and 180 M6 tracks in a channel. Its west and east register stages are fenced
into the margin strips, over the extent of their pins and 12 um beyond, so
the bus crosses the die between the two stages, which have the whole cycle
for it. The reset synchronizers of the hit and track ports are fenced in
the same way beside their pins, so that the reset masks of the handshakes
stay short. The buffers of the fenced ports join their fence at their pins.

Each channel enters the margin strips through a mouth that the channel's
supply straps narrow with their via stacks. The first 3 um of each strip
beside a channel are kept free of cells by soft placement blockages, so
that the archive wires can turn into the fences there.

8.3 SRAM placement
------------------

The eight SRAMs form four pairs in the south band, 10.8 um above the south
edge, two pairs on each side of the spine's axis. Pair ``p`` holds SRAMs
``2p`` and ``2p + 1``, the two buffers of layer ``p + 1``, which share the
writer's and the enumerator's port logic of that layer. The macro has all
its pins on one 84 um edge (M4). The left SRAM of a pair is placed MY and the
right one R0, so both pin edges face the 19.98 um channel between them. Each
input needs about five hold buffers (about 50 ps at every corner), which is
1,380 buffers or 121 um2 in a channel of 1,678 um2. Pairs stand 6.48 um apart
back to back, and 16.2 um apart at the spine's axis, where the enumerator
feeds the spine. Every macro has a keep-out of 2 um in which no row remains.

8.4 Pins
--------

The ports of the top are placed by name on their edges as listed below.
Shares are measured along the edge from its south or west end.

=================================================== ======== ==============
Ports                                               Edge     Share
=================================================== ======== ==============
``hit_*``                                           west     0.02 to 0.48
``arc_in_*``                                        west     0.52 to 0.98
``trk_*``                                           east     0.52 to 0.98
``arc_out_*``                                       east     0.02 to 0.48
``s_axi_*``                                         south    0.05 to 0.60
clocks, resets, ``test_mode``, ``scan_*``           south    0.62 to 0.95
=================================================== ======== ==============

Pins on the west and east edges use M4 and M6, and those on the south edge
M5. Pins stand eight tracks apart (0.384 um), so that the 513 pins of each
archive edge take 197 um and the archive fences beside them are as long.
Packed two tracks apart, they took 49 um, and the bus overflowed global
routing beside its fences.

8.5 Power grid
--------------

The tile's grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of
0.288 um, both at a pitch of 5.4 um. The M6 straps run to the tile's edges
and are its supply pins.

The top's grid is sized from the load map of its first sign-off
(top_signoff_02), which binned the power and the static drop of every cell
into 25 um squares (``make ir-map``). Its layers are given below.

====== ======== ========= ========================================================
Layer  Width    Pitch     Use
====== ======== ========= ========================================================
M1, M2 0.018 um rows      cell rails
M5     0.12 um  5.4 um    straps over the cells, as in the tile
M6     0.288 um 10.8 um   straps between M5 and M7
M7     0.544 um 10.8 um   straps across every tile, meeting its M6 pins, with one
                          more pair in the middle of each margin strip
M8     1.6 um   12.5 um   mesh
M9     1.6 um   12.5 um   mesh and bump straps, centred on the die
====== ======== ========= ========================================================

The SRAMs' M4 supply pins are reached by M5 straps at 2.16 um over each
macro. Via arrays between M6 and M7 use a cut pitch of 0.078 um and between
M8 and M9 one of 0.114 um, as the technology's spacing rules need.

The first grid had M5 straps at 10.8 um and the mesh at 25 um. It dropped
3.30% on VDD and 2.58% on VSS (top_signoff_02), against the top's 2.5%
share. The worst squares were the west margin strip beside the archive input
fence, 21 to 32 um from the nearest VDD bump, where VDD dropped 1.6 to 1.8
times as much as VSS at the same current, and the gap between the SRAM pairs
at the spine, where the four central SRAMs and the enumerator's clock leaves
draw up to 4.1 uW/um2 within 12 um of a bump. The strip is therefore bound
by its distance from the bumps of one rail and the gap by the density of the
load, so the bumps were moved and the straps under the mesh were doubled.
Because the rails are only 0.018 um wide, the distance between M5 straps was
expected to set most of the drop under a dense load, and 5.4 um halves it.

The bumps stand in columns 25 um apart on the M9 straps, the first in the
west margin strip, and in rows 50 um apart centred on the die. The nets
alternate along every column and every row, so each margin strip carries
bumps of both rails and the bumps of each net stay 50 um apart. Each bump
feeds its strap over 16 um, as five points 4 um apart. The arrays are given
below, in um from the die's south-west corner, and scripts/bumps.py writes
them into the top's sign-off configuration.

===== ============================ ============================ =======
Net   Columns (strap centre)       Rows (bump centre)           Bumps
===== ============================ ============================ =======
VDD   6.471 + 25 i, i = 0..11      12.82 + 50 j, i + j even     72
VSS   3.871 + 25 i, i = 0..11      12.82 + 50 j, i + j odd      72
===== ============================ ============================ =======

The specification's 3% static drop per rail is shared as 0.5% inside the
tile and 2.5% in the top. The routed tile drops 0.30% (2.1 mV) at its
workload power of 13.6 mW in the sign-off's static analysis
(tile_signoff_03). With the grid and bumps above, the top drops 1.23% on
both rails (8.61 mV on VDD, 8.63 mV on VSS, top_ir_03), against 3.30% and
2.58% before. The worst squares are now at the foot of the spine above the
SRAMs, and the west margin strip drops at most 7.8 mV. The top's grid thus
keeps 1.27% of the 2.5% share in hand, which covers a load up to about twice
the workload's 244 mW at the same distribution.

8.6 Clock tree and routing
--------------------------

The tile's clock tree is built from RVT buffers, ``BUFx12f`` at the root and
``BUFx4`` to ``BUFx12f`` below, bounded to 20 ps of skew and a 60 ps slew at
the registers at SS. Clock wires are estimated with the resistance of M5, on
which the trunk runs. The tree of the routed tile has 397 buffers, and its
mean insertion delay at the registers is given below.

========== ============
Corner     Insertion
========== ============
SS         213 ps
TT         149 ps
FF         114 ps
========== ============

The registers lie within 12 ps of each other, and those at the ports within
5 ps of their mean. The clock gates receive the clock about 100 ps ahead of
their registers. ``scan_en`` has one buffer at its port, which drives its
own buffer tree.

The tile routes signals on M2 to M6 and its clock on M4 to M6. Global routing
holds back 25% of every layer, and the routed tile uses 22% of the tracks,
with 117,500 um of wire and no router violation.

The top's clock is built in two parts. A trunk, placed by script, carries
``clk`` from its pin to one tap for each pair of tile rows, and the tree
builder grows trees only below the taps and below a few regional roots.
The trunk runs from the pin at x = 185.96 um along the foot of the die to
the spine's axis at x = 149.74 um, then up the spine on M7 to the root at
the array's centre height (328.86 um), with a ``BUFx12f`` (RVT) at most
120 um apart: five stages over 363 um. From the root, three branches of two
``BUFx12f`` and 150 um of M7 each lead to the taps at 178.74, 328.86 and
478.98 um, between the rows of each pair. The middle branch runs 75 um up
the spine and back, beside the north one, so the three branches match in
wire and cells at every corner.

The latency to the taps follows from the wire and the buffers. M7 has
12.5 ohm and 0.147 fF per um, so 100 um of it hold 1.25 kohm and 14.7 fF,
and its own delay is 0.5 x 1.25 kohm x 14.7 fF, about 9 ps. A ``BUFx12f``
at SS drives such a segment and the next buffer in about 30 ps, so each
stage takes 40 to 55 ps with the 5% derate, 0.35 to 0.45 ps per um.
The 513 um from the pin to a tap thus take about 350 ps at SS. The taps
arrive as given below, on extracted wires after the ECO stage
(top_relayout_01).

=============== =============================== ===============================
Corner          Taps (south, middle, north)     Largest difference
=============== =============================== ===============================
SS, late        350.4, 351.4, 342.1 ps          9.3 ps
FF, early       185.1, 185.4, 180.3 ps          5.1 ps
=============== =============================== ===============================

Each tap drives the tiles' clock pins of its pair of rows and the
registers within 70 um of the spine's axis in its band. The builder takes
each tile's pin as a sink and balances it by the insertion delay of the
tile's slow view (208 ps at a 40 ps slew). The south band, and the sinks in
the channels and margin strips farther than 70 um from the axis, hang on
roots of their own beside their sinks, fed along lines of ``BUFx12f``: the
south band's from the spine's foot, the others from a buffer beside the
root. Once all trees stand, buffers are added ahead of each such root until
the mean arrival of its registers meets that of the registers below the
taps (eleven ahead of the south band's root, one to three ahead of the
others). The builder builds the gated nets first, then the regions, then
the taps, so that each tree is balanced by the time behind its gates and
roots. It is held to RVT cells and to clusters under 30 um, which keeps the
leaf buffers of the archive fences near their registers.

Before the tree is built, a clock gate whose registers span more than 40 um
is copied for each part of them, split in halves along the longer side (99
of 468 gates, 548 copies in top_relayout_01), and the gates farther than 20
um from the centre of their registers are moved beside them. The SRAMs are
kept off the builder, which would put them on one macro tree with the tiles.
Afterwards each SRAM's clock pin gets a ``BUFx6f`` of its own, driven from
the tree above its nearest register, high enough that the SRAM is clocked at
least 40 ps before that register at SS (48 to 69 ps), so that the macro's
hold is met by the clock.

The mean ``clk`` arrival at the top's registers is 649 ps at SS after the
ECO stage, against 702 ps in release 1.0 and the 500 ps aimed at. The trunk
takes about 355 ps of it and the builder's trees below the taps 300 ps, in
six to eight levels of RVT buffers at 35 to 55 ps each. Trials of three
structures and of the builder's options (top_cts_01) did not bring the
trees lower, so the target is listed as open.

``axi_clk`` clocks only the 265 configuration flops, so its own tree is
short. Buffers of the tree's own type (``BUFx12f``) at its root delay it
until its 114 crossing registers stand about 32 ps after their 212 ``clk``
partners at FF (36 ps at the clock tree stage of top_relayout_01). The
clocks enter on separate pins, so on-chip variation on both latencies and
the 8 ps hold uncertainty fall on every crossing. 196 ``clk`` endpoints take
data from ``axi_clk`` and 16 ``axi_clk`` endpoints from ``clk``, so
``axi_clk`` is the later clock, and the setup of each crossing (1 ns and
more) absorbs the offset. The routed top's arrivals are given below, at SS
on extracted wires (top_relayout_01, the trunk's report and ``make
port-clocks-top``).

================================ ===============================
Pins                             Arrival
================================ ===============================
``clk`` registers                619 to 673 ps, mean 649 ps
``clk`` port registers           577 to 617 ps
``axi_clk`` port registers       676 to 678 ps
SRAMs                            48 to 69 ps before their nearest register
================================ ===============================

The scan chains, stitched by location at placement, are stitched again
once the tree stands. The flops on one leaf net form a group, the groups
follow the tree depth first with siblings next to each other, and the flops
of a group stand in placement order. Chains keep their clock and their
lengths, and a synchronizer's first stage stays just before its second. A
link that still has less than 10 ps of hold slack at FF takes a lock-up
latch (``DLLx1``, open while its clock is low) clocked by the launching
flop's leaf net. The top has 68 latches and 2,249 links between groups, of
16,273, and after the ECO stage 229 links carry a hold buffer
(top_relayout_01).

The top routes signals on M2 to M7 and its clock on M4 to M7. The tiles
block M2 to M6 and M7 runs vertically, so horizontal wires cross the array
only in the channels and bands. Global routing holds back 10% of every
layer, and the archive stages' cells are placed with 64 free sites on each
side, so that each stage spreads along its fence and its wires over the
channels beside it. The routed top has no router violation.

8.7 Cell count of the top
-------------------------

The figures of this section count the top's own cells, so the twelve tiles,
the eight SRAMs, taps and fill are left out. They come from the layout that
the flow of commit 80b58a1 built for top_signoff_02 (``7_eco.def`` SHA-256
``4348f7d3c5c7...``). The placed DEF of that build was made again by the
same flow, whose clock tree stage then gave a DEF identical to the build's.
``make cell-breakdown`` produces the tables from the build folder.

The synthesized netlist holds 42,544 cells of the top's own, divided among
the units as given below. Flops and clock gates carry their unit in their
names. The netlist is flat and names no other cell, so each logic cell is
charged to the unit of the cells that it drives. A register's output
inverter goes to the register's unit, and logic that drives only tiles,
SRAMs or ports goes to the unit that drives it. Areas are those of the
synthesized cells, before the flops are swapped for their scan twins.

=================== ======== ======== =========== ======== ==========
Unit                Cells    Flops    Clock gates Logic    Area (um2)
=================== ======== ======== =========== ======== ==========
``u_linker``        15,892   6,065    118         9,709    2,866.1
``u_enumerator``    15,056   5,541    51          9,464    2,681.1
``u_hit_writer``    7,349    2,759    274         4,316    1,338.6
``u_config``        1,199    459      3           737      200.8
``u_archive_west``  1,034    513      8           513      174.2
``u_archive_east``  1,034    513      8           513      174.2
``u_issue_pipe``    931      423      6           502      150.9
Reset selects (4)   24       8        0           16       3.4
Not attributed      25       0        0           25       1.8
Total               42,544   16,281   468         25,795   7,591.1
=================== ======== ======== =========== ======== ==========

The linker and the enumerator each need about as many cells as the
requirements' estimate of 17,000 gave the whole top, and the flops alone
come close to that figure.

The layout removes 1,230 synthesized cells and adds 33,436. The table below
gives the top's own cells by kind after each stage of that build, with the
routed tile of tile_signoff_03 beside them. A cell's kind follows from its
origin in the DEF and from the name that the flow's step gives it: repair
restructures logic into ``remap*`` cells, buffers setup paths with
``rebuffer*`` and slew and load with ``load_slew*``, and adds ``input*`` and
``output*`` at the ports, ``clkbuf_*`` in the clock tree and ``hold*`` for
hold. Buffers on the ``scan_en`` tree are counted as scan enable buffers
whatever their name. The script stops at a cell that fits no kind, so no
cell is left in a remainder.

========================== ======== ========== ======== ======== ============
Kind                       Placed   Clock tree Routed   ECO      Tile, routed
========================== ======== ========== ======== ======== ============
Synthesized logic          25,213   24,612     24,564   24,564   24,044
Synthesized flops          16,281   16,281     16,281   16,281   4,562
Synthesized clock gates    468      468        468      468      89
Tie cells                  67       67         67       67       15
Restructured logic         598      1,385      1,429    1,429    557
Setup repair buffers       4,972    5,413      5,790    5,790    369
Slew and load buffers      2,873    2,552      2,488    2,488    14
Port buffers               1,418    1,418      1,418    1,418    415
Scan enable buffers        642      652        654      658      160
Clock tree                 0        2,064      2,064    2,064    397
Hold buffers               0        13,336     15,933   19,523   1,249
Total                      52,532   68,248     71,156   74,750   31,871
Area (um2)                 9,683.8  11,212.8   11,485.7 11,748.3 4,730.9
========================== ======== ========== ======== ======== ============

The 74,750 cells of the routed top are 4.4 times the estimate. The excess
of 57,750 cells comes from the synthesized netlist, which holds 25,544
cells more than the estimate, and from the 19,523 hold buffers, which make
up a quarter of the routed top's cells and 14% of its area. Repair, port,
scan enable and tie cells add 11,849 and the clock tree 2,064, while the
layout removes 1,230 synthesized cells.

Each hold buffer is traced through the logic to the registers, ports and
macros at the ends of its paths. The buffers fall into the groups below,
where a clock names the registers of that clock.

======================================== ========== ======== ======== ============
Paths through the buffer                 Clock tree Routed   ECO      Tile, routed
======================================== ========== ======== ======== ============
Scan chain links, flop to scan input     5,261      6,336    9,735    800
Input ports to ``clk``                   3,371      3,611    3,641    361
``clk`` to SRAM inputs                   2,364      2,353    2,364    0
``axi_clk`` to ``clk``                   1,770      1,908    1,908    0
Tile outputs to ``clk``                  0          674      674      0
``clk`` to ``clk``                       261        522      595      51
Several kinds of start or end            309        529      606      37
Total                                    13,336     15,933   19,523   1,249
======================================== ========== ======== ======== ============

Half of the top's hold buffers lie on the links of the scan chains, where a
flop's output drives the next flop's scan input with no logic between. The
scan flop's library view has a hold check on the scan input that no
condition on ``scan_en`` disables, so repair sees these links in the
functional constraints as well. After the ECO 6,682 of the 16,281 links
carry one to seven buffers. In the tile 796 of 4,562 links carry one buffer
and rarely two.

The 3,641 buffers after input ports serve mostly the archive bus, about six
on each of its 513 inputs, since every port has a minimum input delay of 0.
The SRAM inputs take 2,364 buffers, against the 1,380 planned in section
8.3. The clock domain crossing takes 1,908 buffers on paths from ``axi_clk``
registers that end only at ``clk`` registers, and 218 more on paths that
also start at ``clk`` registers or ports. No buffer lies on a path from
``clk`` to ``axi_clk``. The ``axi_clk`` port registers are clocked 263 to
273 ps after the clock pin at SS, against 617 to 692 ps for those of ``clk``
(section 8.6).

The hold buffers after the ECO are charged to units, by the registers or
macros at which their paths end, as given below.

=============================== ========
Paths end in                    Buffers
=============================== ========
``u_enumerator``                6,157
``u_linker``                    3,332
``u_archive_west``              3,055
SRAM inputs                     2,364
``u_config``                    2,173
``u_hit_writer``                1,913
``u_issue_pipe``                417
Several units                   84
``u_archive_east``              27
``u_core_reset``                1
Total                           19,523
=============================== ========

Release 1.1 rebuilt the top with a new clock structure and scan order,
and after the RTL mend of commit eab05e2 the top was built again from
synthesis (top_relayout_01). Release 1.0's own layout (top_route_04) had
16,443 hold buffers, fewer than the build above. The table below gives the
top's own cells by kind after each stage of that build, from ``make
cell-breakdown``.

========================== ======== ========== ======== ========
Kind                       Placed   Clock tree Routed   ECO
========================== ======== ========== ======== ========
Synthesized logic          24,981   24,856     24,770   24,770
Synthesized flops          16,281   16,281     16,281   16,281
Synthesized clock gates    468      468        468      468
Clock gate copies          0        548        548      548
Tie cells                  67       67         67       67
Restructured logic         956      1,063      1,268    1,268
Setup repair buffers       5,003    5,642      5,617    5,617
Slew and load buffers      3,271    3,028      3,033    3,033
Port buffers               1,418    1,418      1,418    1,418
Scan enable buffers        624      742        758      761
Clock tree                 0        3,641      3,641    3,641
Scan lock-up latches       0        68         68       68
Hold buffers               0        3,713      5,229    5,457
Total                      53,069   61,535     63,166   63,397
Area (um2)                 9,713.0  11,788.6   11,949.6 11,967.3
========================== ======== ========== ======== ========

The hold buffers after the ECO stage fall into the groups below, by the
clocks that launch and capture their paths.

======================================================== ========
Paths through the buffer                                 Buffers
======================================================== ========
Input ports to ``clk``                                   3,338
``clk`` to ``clk``                                       836
``clk`` and input ports to ``clk``                       418
Tile outputs to ``clk``                                  228
``clk`` to ``clk`` scan inputs                           225
``clk`` to SRAM inputs                                   157
``axi_clk``, ``clk`` and input ports to ``axi_clk``      100
``axi_clk`` and input ports to ``axi_clk``               92
Other starts and ends                                    63
Total                                                    5,457
======================================================== ========

The scan links, the SRAM inputs and the crossings took few buffers, against
9,322, 1,521 and 1,155 in release 1.0. The input ports took the most, since
the archive port registers stand at the late end of the port registers at
FF. The top's own area is 4.0% over release 1.0's (11,503.4 um2), mostly in
the clock tree (887.8 um2) and the gate copies (383.8 um2).

9 Timing budgets and Vt plan
============================

9.1 Constraints
---------------

Each level is constrained in two modes, ``func`` and ``shift``, by its own
files. Both clocks carry 30 ps of setup and 8 ps of hold uncertainty, and
every cell and net a derate of 5% early and late (10% on the SRAM, whose
single view covers every corner). Drivers are ``BUFx4_ASAP7_75t_R`` and
loads 10 fF at every port. Port delays count from the mean clock arrival at
the registers. ``scan_en`` and ``test_mode`` are fixed by case analysis, low
in ``func`` and high in ``shift``. At the top the reset pins are bounded by
a maximum delay of one ``clk`` period to their synchronizers in ``func`` and
of 5 ns with the synchronizers bypassed in ``shift``, and their hold check is
dropped. In ``func`` the setup check of the scan ports is dropped, because
the scan input checks of the flops and of the tiles' timing views hold
whatever ``scan_en`` is. In ``func`` the reset bound ends at the first
synchronizer stages, the only loads of the reset pins there.

9.2 Tile port budgets
---------------------

The tile is timed at its own level with the budgets below, which give the
time used outside the tile at the top. The minimum delay of every port is 0.

=============================== ===== ======= ================================================
Ports                           Dir   Budget  Path at the top
=============================== ===== ======= ================================================
``iss_*``, ``dbl_*``, ``cfg_*`` in    600 ps  middle issue register in the spine, broadcast
                                              to the four tiles of a group or to all twelve
``hold``                        in    400 ps  linker's hold register beside the group's rows
``rst_n``                       in    450 ps  reset tree from the core reset synchronizer
``scan_in*``                    in    500 ps  previous tile's chain or a scan pin
``res_*``                       out   500 ps  to the link lane beside the tile in the spine
``scan_out*``                   out   500 ps  next tile's chain or a scan pin
=============================== ===== ======= ================================================

The inputs of the issue, load and configuration buses go straight to the
tile's input registers, so 370 ps inside the tile are ample and the top gets
the larger share for its broadcast. ``hold`` reaches the clock gate of every
stage (89 gates), so the tile keeps 570 ps for that fan-out. The result
outputs leave from the tile's output register, and the lane beside the tile
needs little of the cycle. At every port the budget and the time inside the
tile add up to the period less the setup uncertainty.

9.3 Vt plan
-----------

After the Vt recovery every tile and the top must hold at most 35% SLVT and
at least 30% RVT cells. The shares count the logic cells of each partition,
so taps, fill and macros are left out.

Synthesis offers the RVT, LVT and SLVT cells at the slow corner together and
weighs leakage against area, with 100 ps of setup uncertainty added to the
30 ps of the constraints. Placement repairs every path to at least 100 ps of
setup slack at the slow corner, so that every stage carries the reserve that
the Vt recovery will spend on RVT cells. Hold buffers and clock-tree buffers
are RVT. The placed tile, with ideal clocks, shows the figures below.

========================== ============= ===========
Figure                     Tile          Top
========================== ============= ===========
Placed cells               30,068        60,715
Setup WNS at SS            +129.3 ps     +50.5 ps
RVT / LVT / SLVT           48 / 33 / 19% 79 / 11 / 10%
========================== ============= ===========

The tile's mix already lies within the mix required after the Vt recovery.
A trial swap of the placed tile to RVT, cell by cell in order of slack,
reached 81% RVT and 10% SLVT with the worst slack held at +100 ps, and 92%
RVT at 0 ps.

After the clock tree and routing the tile shows the figures below, as the
sign-off measured them with extracted wires.

========================== =============
Figure                     Routed tile
========================== =============
Cells                      31,871
Setup WNS at SS            +73.7 ps
Hold WNS at FF             +7.8 ps
RVT / LVT / SLVT           51 / 31 / 18%
========================== =============

The clock gates' early clock takes about 100 ps from the paths of the issue
ports, so the paths from ``iss_first`` to the first stage's clock gate and
from ``iss_kind`` into the input registers hold +74 to +100 ps. Every other
path keeps the 100 ps reserve.

Both closed levels already meet the mix required after the recovery (tile
18 / 31 / 51%, top 9 / 11 / 80% SLVT / LVT / RVT), so the recovery is needed
only to save leakage and the 100 ps reserve is dropped. What a closed level
must keep, and the recovery may spend down to, follows from the differences
between the timers that judge the same database. They are given below for
the routed top of top_signoff_02 and top_checks_02.

================================= ============ ============ =================
Figure                            Setup at SS  Hold at FF   Hold at SS
================================= ============ ============ =================
Flow's timer, ECO stage           +36.2 ps     +5.1 ps      +15.0 ps
Sign-off, tiles by their views    +41.3 ps     +5.5 ps
Flat, every tile's own wires      +38.6 ps     +4.3 ps      +9.6 ps
Flat against the flow's timer     +2.4 ps      -0.8 ps      -5.4 ps
================================= ============ ============ =================

The flow's timer reads setup 2 to 5 ps below sign-off at both levels (tile
+71.8 against +73.7 ps), and flat timing reads at most 2.7 ps below the
views. A recovery that keeps 3 ps of setup at SS in the flow's timer
therefore keeps positive setup by the views and flat. Swaps to a higher
threshold slow data paths, which only adds hold slack, and the recovery
leaves flops and clock cells alone, so it spends no hold. The closed levels
keep hold of at least 5 ps at FF in the flow's timer (ECO stage margin),
which covers the 0.8 ps by which flat timing reads lower at FF, and at SS
the hold repair's 10 ps covers the 5.4 ps there. The recovery keeps the
hold at FF of the closed level, and at least 5 ps.

The recovered levels showed that 3 ps is not enough on paths that flat
timing reads lower than the views do, which the closed levels hid under
their larger slack:

- Recovered to 3 ps, the tile's own register paths read up to 11.4 ps lower
  inside the top's flat timing than in the tile alone, in the same timer on
  the same netlist and wires (top_vt_eco_01: -8.4 ps in every copy). The
  tile's recovery keeps the 3 ps plus those 11.4 ps, rounded up: 15 ps.
- With that tile, the top recovered to 3 ps read up to 11.1 ps lower in flat
  timing on its paths into the tiles (the doublet broadcast into the two
  northern tiles, -8.0 ps) and up to 3.7 ps lower on its own paths (the east
  archive stage's outputs, -0.7 ps) (top_vt_eco_02). The top's recovery
  keeps 5 ps, the 3.7 ps rounded up with a picosecond to spare, and 9 ps more
  on paths that end in a tile, which then keep 14 ps against the 11.1 ps.

================================= =========== ===================================
Margin                            Value       Measured in
================================= =========== ===================================
Setup kept at SS, tile            15 ps       flow's timer, sign-off's extraction
Setup kept at SS, top             9 ps        flow's timer, sign-off's extraction,
                                              tiles by their views
Setup kept at SS, top, into tiles 18 ps       as above
Hold kept at FF by the recovery   5 ps        flow's timer, sign-off's extraction
Hold of a closed level at FF      5 ps        flow's timer (ECO margin), the
                                              layout tool's extraction
================================= =========== ===================================

The sign-off then read the top recovered to 5 ps at -2.1 ps of setup, on a
path of the frame scheduler (top_eco_signoff_01), and the top recovered to
9 ps at -0.9 ps, on the archive bus (top_vt_eco_04). The cause was the
extraction, not the timer: the layout tool's extractor reads the top's long
paths up to 24 ps faster than the sign-off's extraction of the same wires,
which gives each via its resistance (top_vt_eco_05). The recovery and the
recovered levels' views are therefore timed on OpenROAD's extraction with
the platform's via resistance, whose SPEF equals the sign-off's. On it the
recovery's start reads +75.7 ps on the tile and +19.0 ps on the top, where
the sign-off reads +73.7 and +19.1 ps, and the top recovered to 9 ps reads
+9.0 ps in the sign-off's slack check. The floors above stand: 9 ps at the
top keeps that much against the sign-off's reading, and the tile's 15 ps
came out at +13.7 ps in its sign-off (tile_vt_eco_04).

Figures on the SRAMs' paths rest on the SRAM's single typical view, so they
are estimates.

9.4 Vt recovery
---------------

The recovery is an ECO stage of its own on each closed routed database
(``make vt-eco-tile``, ``make vt-eco-top``), in a build folder of its own,
and leaves the closed databases as make rebuilds them. The top's recovery
reads the recovered tile's views, written again after the tile's recovery.
Each logic cell of SLVT or LVT is a candidate for the next flavour up with
the same footprint, and the candidates are taken in order of leakage saved
(TT Liberty) per picosecond of setup slack spent through the cell at SS,
with wires extracted as the sign-off extracts them (OpenROAD's extractor,
each via with the platform's resistance, ``flow/extract_rc.tcl``), in both
modes. A swap stays only while setup at SS and
hold at FF keep the margins of section 9.3 in both modes; registers, clock
gates, clock buffers and every cell with a pin on a clock network keep
their flavour. A swap whose cell then drives a net over a slew or load
limit is undone. Those limits are counted in the functional mode with the
case analysis of its ports lifted, because the layout tool's timer gives a
net that a case holds constant no transition (top_eco_signoff_02). A
swapped cell keeps its place, and the stage compares the
wiring of the start and final DEFs net by net. The top's recovery keeps
its extra 9 ps on paths into the tiles by giving the tiles' clock pins that
much more setup uncertainty in its own session. The results are given below,
for the tile from tile_vt_eco_04 and for the relaid top of release 1.1 from
top_eco_signoff_02, the databases that make signoff rebuilds. Release 1.0's
recovery of its own top (top_vt_eco_05) changed 10,958 of 71,305 cells and
left its own logic 44.3 uW of leakage.

============================== ======================= =======================
Figure                         Tile                    Top, own logic
============================== ======================= =======================
Setup floor at SS              15 ps                   9 ps, 18 ps into tiles
Cells changed                  12,231 of 31,871        14,501 of 63,397
LVT to RVT                     7,077                   5,748
SLVT to LVT                    2,235                   3,429
SLVT to RVT                    2,919                   5,324
Undone for limits              0                       1
Nets routed again              0                       0
SLVT / LVT / RVT, closed       18.2 / 31.3 / 50.5%     15.3 / 11.2 / 73.6%
SLVT / LVT / RVT, recovered    2.0 / 16.1 / 81.9%      1.5 / 7.5 / 91.0%
Leakage at TT, closed          107.7 uW                212.7 uW
Leakage at TT, recovered       38.2 uW                 53.0 uW
Setup WNS at SS (flow's timer) +75.7 to +15.0 ps       +18.1 to +9.0 ps
Hold WNS at FF (flow's timer)  +7.8 to +7.6 ps         +9.8 to +9.8 ps
Sign-off, setup SS / hold FF   +13.7 / +7.6 ps         +6.1 / +9.8 ps (slack
                                                       check)
Flat timing, func SS / FF      (in the top)            setup +2.8 / +191.5 ps,
                                                       hold +23.5 / +7.6 ps
============================== ======================= =======================

The tile's recovery stopped on setup in the curvature unit's products and
squares and the kink unit's product, the top's on the doublet buses into
the tiles, in the linker's lanes and at the hit writer's queue gate
enables. 4,551 cells in the tile and 4,323 in the top were not tried,
because their own worst path would have fallen below the floor. What
leakage is left lies mostly in the cells that keep their flavour: the
tile's registers and clock cells hold 28.5 of its 38.2 uW, the top's 34.4
of its 53.0 uW.

Flat timing reads the recovered top's worst path inside a tile copy, from
``u_curvature.phi_low_product[18]`` to ``u_curvature.phi[1]`` of
``u_tile[11]``, at +2.8 ps, where the tile's own sign-off reads its worst
path at +13.7 ps. The flat run times the tile's cells in the layout tool's
timer, which reads some gates slower than OpenSTA (design review, finding
23, and flat_timing_02). This path was not compared gate by gate.

``make vt-report`` gives the shares and leakage of each partition, before
and after, from the four routed DEFs and the TT Liberty (top_eco_signoff_02).
Taps, fill and decaps are left out. The SRAMs' leakage is the single
typical view's ``cell_leakage_power`` (128.9 uW each) and is an estimate.

=============================== ======== ===================== ============ ============
Partition                       Cells    SLVT / LVT / RVT      Leakage,     Leakage,
                                         recovered             closed       recovered
=============================== ======== ===================== ============ ============
Tile (each of 12)               31,871   2.0 / 16.1 / 81.9%    107.7 uW     38.2 uW
Top's own logic                 63,397   1.5 / 7.5 / 91.0%     212.7 uW     53.0 uW
SRAMs (8), estimate             8 macros none                  1,031.2 uW   1,031.2 uW
Block (12 tiles, top, 8 SRAMs)  445,849  1.9 / 14.8 / 83.2%    2,535.8 uW   1,542.5 uW
=============================== ======== ===================== ============ ============

The block's logic cells were 17.8 / 28.4 / 53.8% SLVT / LVT / RVT when
closed. Their leakage fell from 1,504.6 to 511.3 uW (66.0%); with the SRAMs'
estimate the block's fell by 39.2%.

10 RTL freeze and outlines
==========================

The RTL was frozen at commit 6be1774, after the first full pass through
layout and sign-off at both levels. Its last change gave the link lanes'
assertions a known reset and left the logic as it was. A later change to
the RTL needs a reason from a report, a review or a failing test.

The outlines are fixed from the freeze on, as given below. Both dies are
rectangles, and the sign-off configurations hold each level's width and
height as goals.

========== ================= ============== ================
Level      Die (um)          Area (um2)     Core (um)
========== ================= ============== ================
tfp_tile   123.660 x 63.180  7,812.84       122.580 x 62.100
tfp_top    299.484 x 575.640 172,394.97     297.324 x 573.480
========== ================= ============== ================

