.. ============================================================================
.. top_vt_eco_05.rst
.. The recovery's setup miss traced to extraction; the top recovered again
.. ============================================================================

==========================================================================
top_vt_eco_05: the top's recovery on the sign-off's extraction (third try)
==========================================================================

Two recoveries of the top missed setup in sign-off although the flow's timer
held them at their floor: -2.1 ps at a 5 ps floor (top_eco_signoff_01) and
-0.9 ps at 9 ps (top_vt_eco_04). This record traces the cause and gives the
third attempt.

1 Cause
=======

The database of top_vt_eco_04 (``8_vt_eco.def`` SHA-256
``5a03bba59e47...``) was timed in two sessions of the layout tool with one
corner (func, SS) and the same netlist, libraries, tile views and
constraints, once with the flow's own SPEF and once with the SPEF of the
sign-off's slack check of that database. On the path that failed, from
``u_archive_west.g_slice[7].data_q[53]`` to
``u_archive_east.g_slice[7].data_q[53]``:

============================= ===============
Parasitics                    Setup slack
============================= ===============
Flow's extraction             +23.9 ps
Sign-off's extraction         -0.5 ps
Sign-off itself               -0.9 ps
============================= ===============

Cell by cell the two reports differ in the wire delays, by up to 6.9 ps a net
on the data path and on both clock branches. The timer, given the
sign-off's parasitics, comes within 0.4 ps of the sign-off, so the miss lay
in the extraction and not in the timer.

The kit's technology LEF gives the cut layers no resistance. The sign-off
extracts with OpenROAD's extractor after giving each cut layer the platform
RC file's resistance per via. Giving the layout tool's database the same
values before its extraction changed nothing: the recovery then wrote
``5a03bba59e47...`` again. OpenROAD's extractor with those values
(``flow/extract_rc.tcl``, 55 s for the closed top) wrote a SPEF that equals
the sign-off's line for line except for the date and the recovered cells'
names in ``*D`` fields.

2 Change
========

At commit 6e137b8 the recovery reads that extraction of the closed DEF
(``make stage-vt-spef``; swaps move no wire, which the stage checks net by
net), and the recovered levels' views are written from the same
extraction of the recovered DEF. The closed levels keep their own
extraction and are rebuilt as before (``7_eco.def`` SHA-256
``092725c99e3f...`` for the top). The floors stay: 15 ps for the tile, 9 ps
for the top and 9 ps more on paths into the tiles.

3 Results
=========

The tile was recovered first (tile_vt_eco_04), then the top with::

    make vt-eco-views-top THREADS=8 CPUS=0-7

Its log::

    vt_recover: start, setup 19.0 ps at SS, hold 8.0 ps at FF, floors 9.0 and 5.0 ps
    vt_recover: 13097 candidates measured in 299 s, excluded: {clock network} 444 registers 856
    vt_recover: 14914 swaps tried, 10958 cells changed, stopped: {own path} 4224 {setup elsewhere} 101
    vt_recover: 0 swaps undone for limits, 0 limit violations left
    vt_recover: 0 nets on changed pin shapes, 0 of 74362 nets wired otherwise than at the start

The start now reads +19.0 ps, where the sign-off read the closed top at
+19.1 ps (signoff_make_01); the flow's extraction had read +9.3 ps.

=============================== =================== ===================
Figure                          top_vt_eco_04       top_vt_eco_05
=============================== =================== ===================
Parasitics                      layout tool's       open extractor, vias
Floor (setup, recovery)         9 ps                9 ps
Cells changed                   10,731              10,958
LVT to RVT                      4,802               4,917
SLVT to LVT                     2,246               2,186
SLVT to RVT                     3,683               3,855
SLVT / LVT / RVT                1.2 / 7.1 / 91.7%   1.1 / 6.8 / 92.1%
Leakage at TT, own logic        46.1 uW             44.3 uW
Setup WNS, func SS (recovery)   +9.0 ps             +9.0 ps
Hold WNS, FF (recovery)         +8.7 ps             +7.7 ps
Sign-off setup, func SS         -0.9 ps             +9.0 ps
Sign-off hold, FF               (not read)          +7.7 ps
Flat setup, func SS / FF        +4.0 / +184.1 ps    +0.9 / +179.2 ps
Flat hold, func SS / FF         +23.6 / +7.7 ps     +23.5 / +4.7 ps
Flat setup, shift SS / FF       (not kept)          +3,619.4 / +3,955.8 ps
=============================== =================== ===================

The recovered ``8_vt_eco.def`` has SHA-256 ``77a0c7e05b31...``. The
sign-off's slack check (``signoff run signoff/tfp_top_eco.toml --only slack
--out build/signoff/top_eco_slack``, 1,431 s) passed 36 of 37 items; the one
left failed only because the pending row of the old miss had nothing left
to cover. Its worst setup endpoint is
``u_linker.u_out.g_entry[0].value[19]`` at +8.98 ps.

Flat timing (``make flat-timing-eco``) passes in both modes at SS and FF.
Its worst setup, +0.9 ps at func SS, is the frame scheduler's path from
``loading`` to ``count_l3_total[5]``, which the sign-off reads at +9.9 ps
by the views: the flat run times it in the layout tool's timer, whose
reading of the full-adder cells on it is the one noted in design review
finding 23. Flat hold at FF fell from +7.7 to +4.7 ps, on the
recovered tile's views and SPEF that now carry via resistance.

The recovery stopped on setup mostly at the doublet buses into the tiles
(``u_tile[*]/dbl_b_data``, which keep 18 ps), in the linker's lanes and
output stage, and in the west archive stage's enable. ``make vt-report``
gives the block's logic cells 1.9 / 14.6 / 83.5% SLVT / LVT / RVT and
1,533.8 uW with the SRAMs' estimate (2,460.5 uW closed).

This is the third attempt. The whole sign-off of these databases runs in
the four-level ``make signoff`` (signoff_make_02).
