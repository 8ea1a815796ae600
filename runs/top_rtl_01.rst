.. ============================================================================
.. top_rtl_01.rst
.. Held group at the doublet generator, start-word drops
.. ============================================================================

================================================================
top_rtl_01: a hang behind a held group, and a drop counted twice
================================================================

Two defects of the top's RTL were found by inputs at the block's ports. Both
lie in top units (the doublet generator and the hit writer), so the tile and
its layouts are unchanged. Each has a test in the top testbench, with a case
generated from the model, that fails on the RTL before the mend (commit
4ca272e) and passes after it (commit eab05e2).

Hang behind a held group
------------------------

Input: zero weights, ``chi2_cut`` 0xFFFF, ``curv_window`` 0x3FFFF, one
COMMIT, then two frames in bins 28 to 31 sent back to back with
``hit_valid`` and ``trk_ready`` high on every cycle (case ``held_group``).
The model gives 312 tracks (fitted 219) for frame 0 and 472 (fitted 356)
for frame 1.

Before the mend, 280 of frame 0's tracks left and ``trk_valid`` and
``hit_ready`` then stayed low for good. Group 2 had moved on to frame 1 and
held frame 1 results behind its frame 0 marker, which waited at the frame
merge for the markers of groups 0 and 1. Its next round load rested on its
swap marker with ``hold`` high, so its request won the generator's arbiter
and lost the cycle (``load_wait``). The arbiter's pointer moved only on a
start, so group 2 won again on every later cycle, and groups 0 and 1 never
got the round loads that they needed to finish frame 0. At the hang
``load_request`` was 111, ``load_wait`` 100 and the grant 100 on every cycle.

The pointer now moves on every grant that the generator could take, waiting
or not, so the next group that asks wins in the following cycle. The
outer-hit ports and the anchor claims were read for the same fault. A held
group's fetch stands, so it asks neither port, and both ports' pointers move
on every grant. Every claim grant is served in its cycle and moves the claim
pointer. The specification, section 5.6, now gives this argument.

Start-word drops counted in the frame before
--------------------------------------------

Input: a one-word frame with a layer-2 and a layer-3 hit of bin 9, then a
one-word frame whose slot 0 has layer code 6 (case ``start_drops``). The
test also plays layer code 7 and reserved bits set, 0 to 3 idle cycles
between the words, the second word after an end word and inside an open
frame, and the pair in both buffers, 48 plays in all.

Before the mend the first frame's trailer had ``hit_drops`` 1, and the
second frame's 1. On the edge that starts a frame the new buffer's drop
count is loaded with the start word's drops, while the buffer still named by
``wr_buf``, the ended frame's, added the same drops. An ended frame's
information now changes only while the frame is open or draining, which also
covers any other count that the start word could reach.

Runs
----

Both tests run in the bench runs ``test=open_cut,held_group`` and
``test=limits,start_drops``, since the sign-off takes at most twelve runs.

=============== ================================================================ =========================
Test            Before the mend                                                  After the mend
=============== ================================================================ =========================
held_group      ``BENCH FAIL held group: stopped after 280 tracks and 0          frames taken on edges 55
                trailers, hit_ready 0, trk_valid 0`` (alone, cycle 10,055)       to 65 and 66 to 86, last
                                                                                 trailer at cycle 1,437
start_drops     ``BENCH FAIL case start_drops frame 0: trailer                   48 plays, ``BENCH PASS``
                00000000000100000000000000000000, expected 0...0``
                (cycle 103)
=============== ================================================================ =========================

On the RTL before the mend, exactly the two runs that hold the new tests
failed and the other ten passed. After it, ``signoff run --only
design,bench`` passed every check. Both tests also run in the four-state
simulator, with the same outcome.

``held_group`` is one fixed input, and the testbench cannot see inside the
block, so it does not confirm that a group was held while its load waited.
A later change of the RTL's timing could let it pass without reaching the
hazard.
