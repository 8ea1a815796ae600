.. ============================================================================
.. top_vt_eco_01.rst
.. Vt leakage recovery on the closed top, with the recovered tile's views
.. ============================================================================

=====================================================================
top_vt_eco_01: Vt recovery of the top on the recovered tile's views
=====================================================================

The Vt recovery stage (flow/vt_recover.tcl) was run on the closed top of
top_route_04, rebuilt byte for byte (``7_eco.def`` SHA-256
``092725c99e3f...``, the layout of the whole sign-off run of the closed
top), with the recovered tile's views (tile_vt_eco_02, recovered tile
``8_vt_eco.def`` SHA-256 ``3fb840a8ac1d...``) in place of the closed
tile's. The tile's abstract LEF came out byte for byte as the closed
tile's, since the swaps keep every pin and blockage; its Liberty views are
slower. Both stages were built by::

    make handoff THREADS=8 CPUS=0-7

which runs ``vt-eco-views-tile`` and ``vt-eco-views-top`` first. The
stage's margins are those of the project plan, Vt plan: 3 ps of setup at SS
and 5 ps of hold at FF, in both modes, in the flow's timer with extracted
wires. Its log ends with::

    vt_recover: start, setup 9.3 ps at SS, hold 9.0 ps at FF, floors 3.0 and 5.0 ps
    vt_recover: 13097 candidates measured in 302 s, excluded: {clock network} 444 registers 856
    vt_recover: 14941 swaps tried, 10946 cells changed, stopped: {own path} 4181 {setup elsewhere} 124
    vt_recover: 0 swaps undone for limits, 0 limit violations left
    vt_recover: 0 nets on changed pin shapes, 0 of 74362 nets wired otherwise than at the start

The stage took 613 s, almost all of it on one thread.

1 Figures
=========

============================ =================== ===================
Figure                       Closed top          Recovered top
============================ =================== ===================
Setup WNS, func SS           +9.3 ps             +3.0 ps
Setup WNS, shift SS          +3,715.2 ps         +3,605.9 ps
Hold WNS, func and shift FF  +9.0 ps             +8.7 ps
TNS, every scene             0                   0
Limit violations             0                   0
SLVT / LVT / RVT             9.5 / 10.7 / 79.8%  1.1 / 6.8 / 92.1%
Leakage at TT, own logic     137.4 uW            44.4 uW (-67.7%)
Cells changed                none                10,946
Nets routed again            none                0
============================ =================== ===================

The start reads +9.3 ps at SS, where the closed top's ECO stage reported
+3.5 ps. The two sessions differ: the recovery loads both modes at SS and FF
as scenes, with the recovered tile's views and a fresh extraction. Its start
equals the closed top's flat timing (func SS +9.3 ps); the cause of the
5.8 ps against the ECO stage was not traced.

Swaps were 4,921 LVT to RVT, 2,154 SLVT to LVT and 3,871 SLVT to RVT. Of the
leakage left, 11.8 uW is in the 856 registers and 13.5 uW in the 444 clock
cells, which keep their flavour. Leakage is the sum of each cell's
unconditional leakage in the TT Liberty.

2 Where the recovery stopped
============================

The endpoints whose setup at SS undid swaps, and those left within 5 ps of
the floor, from the stage's report (``build/tfp_top_eco/reports/vt_eco.txt``)::

    setup    u_linker.g_lane[*].u_lane.read_slot[*]/D                         43        3.5
    setup    u_linker.g_lane[*].u_lane.count[*]/D                             35        3.0
    setup    u_tile[*]/dbl_a_data[*]                                          20        3.1
    setup    u_archive_west.g_slice[*].u_gate.u_icg/ENA                       12        3.2
    setup    u_enumerator.u_frame_sched.anchors[*][*]PP0P_/D                  11        3.7

    u_hit_writer.g_queue[*].u_queue.g_entry[*].stored_entry[*]/D              59        3.1
    u_tile[*]/dbl_a_data[*]                                                   45        3.1
    u_archive_west.g_slice[*].data_q[*]/D                                     44        3.1
    u_enumerator.u_frame_sched.anchors[*][*]PP0P_/D                           40        3.2
    u_tile[*]/dbl_b_data[*]                                                   39        3.1

The linker's lanes and the doublet buses into the tiles hold the last
picoseconds; 4,181 candidates were not tried because their own worst path
would have fallen below the floor.

3 Flat timing: the recovered tiles miss setup inside the top
=============================================================

``make flat-timing-eco`` timed the recovered top with every recovered tile
copy's own gates and wires (the views' netlists and SPEF of both levels),
in the flow's timer, one session for each mode and corner::

    func   SS  FAIL  setup      -8.4 ps       -312.2 ps     70  hold     23.6 ps        0.0 ps      0    42 s
    func   FF  PASS  setup     181.4 ps          0.0 ps      0  hold      7.6 ps        0.0 ps      0    38 s
    shift  SS  PASS  setup    3605.9 ps          0.0 ps      0  hold     23.6 ps        0.0 ps      0    58 s
    shift  FF  PASS  setup    3954.5 ps          0.0 ps      0  hold      7.6 ps        0.0 ps      0    36 s

68 of the 70 failing endpoints lie inside the tile copies, on paths of the
tile's own registers that the tile's recovery had left at its 3 ps floor:
``u_curvature.u_rsqrt_1.estimate_2[*]`` (18), ``u_kink.t1[*]`` (14),
``second_doublet[*]`` (10), ``u_kink.t2[*]`` and ``u_curvature.phi[*]``
(4 each), the same in every copy. The worst, from
``u_rsqrt_1.offset_2[1]`` to ``u_rsqrt_1.estimate_2[16]``, was timed three
ways on the same netlist and wires:

========================================= =========== ======================
Timing of the path                        Slack       Data path delay
========================================= =========== ======================
Flow's timer, tile alone (handoff SDC)    +4.2 ps     919.4 ps
Flow's timer, inside the top (flat)       -8.4 ps     932.1 ps
OpenSTA, tile alone (handoff SDC)         +25.9 ps    898.0 ps
========================================= =========== ======================

The clock paths are the same in all three: launch and capture differ by
9.8 ps after the reconvergence credit. The data path is slower inside the
top by 12.7 ps, nearly all of it in one majority cell (``_41337_``,
``MAJx2``, 50.6 ps against 38.3 ps at the same input slew and load).
OpenSTA reads two other majority and full-adder cells of the path about
10 ps faster than the flow's timer does. The cause inside the flow's timer
was not traced. The closed tile did not show it, since its
internal paths kept more than 70 ps (+86.8 ps in copies in the closed
top's flat timing).

The fix taken: the tile's recovery keeps 15 ps of setup, its 3 ps plus the
11.4 ps by which its worst path read lower inside the top, and the top's
recovery runs again on the views of that tile (top_vt_eco_02). The 17 ps
of setup above 3 ps had bought only 1 uW of the tile's leakage
(tile_vt_eco_01 against tile_vt_eco_02).

4 Not covered by this record
============================

The sign-off command's verdict on the recovered top was not run on this
layout.
