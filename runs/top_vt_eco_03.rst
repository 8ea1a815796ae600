.. ============================================================================
.. top_vt_eco_03.rst
.. Vt recovery of the top at 5 ps, and 14 ps into the tiles
.. ============================================================================

===================================================================
top_vt_eco_03: the top's recovery at 5 ps, and 14 ps into the tiles
===================================================================

After top_vt_eco_02 the top's recovery keeps 5 ps of setup at SS, and 9 ps
more on every path that ends in a tile: in the recovery's session each
tile's clock pin takes 39 ps of setup uncertainty against the clock's 30
(project plan, Vt plan). It ran on the same closed top (``7_eco.def``
``092725c99e3f...``) and the tile of tile_vt_eco_03, with the flow of commit
405c6e4, by::

    make handoff THREADS=8 CPUS=0-7
    make vt-report THREADS=8 CPUS=0-7
    make flat-timing-eco THREADS=1 CPUS=14

The stage's log::

    vt_recover: mode func, 12 clock pins of tfp_tile keep 9 ps more setup
    vt_recover: mode shift, 12 clock pins of tfp_tile keep 9 ps more setup
    vt_recover: start, setup 9.3 ps at SS, hold 9.0 ps at FF, floors 5.0 and 5.0 ps
    vt_recover: 13097 candidates measured in 327 s, excluded: {clock network} 444 registers 856
    vt_recover: 14717 swaps tried, 10883 cells changed, stopped: {own path} 4365 {setup elsewhere} 89
    vt_recover: 0 swaps undone for limits, 0 limit violations left
    vt_recover: 0 nets on changed pin shapes, 0 of 74362 nets wired otherwise than at the start

The recovered top's ``8_vt_eco.def`` has SHA-256 ``039884ad58b2...`` and
its GDS ``a7fe8cfc2fc7...``.

1 Figures
=========

============================ =================== =================== ===================
Figure                       Closed top          top_vt_eco_02       top_vt_eco_03
============================ =================== =================== ===================
Floors (setup)               none                3 ps                5 ps, 14 ps into
                                                                     the tiles
Setup WNS, func SS (views)   +9.3 ps             +3.0 ps             +5.0 ps
Hold WNS, func and shift FF  +9.0 ps             +8.7 ps             +8.7 ps
Flat setup, func SS          +9.3 ps             -8.0 ps             +0.7 ps
Flat setup, func FF          +190.1 ps           +181.4 ps           +183.0 ps
Flat hold, func SS / FF      +6.9 / +7.8 ps      +23.6 / +7.7 ps     +23.6 / +7.7 ps
Flat, shift SS / FF setup    +3,715 / +3,955 ps  +3,606 / +3,955 ps  +3,606 / +3,955 ps
SLVT / LVT / RVT             9.5 / 10.7 / 79.8%  1.1 / 6.8 / 92.1%   1.1 / 6.9 / 91.9%
Leakage at TT, own logic     137.4 uW            44.4 uW             45.1 uW
Cells changed                none                10,947              10,883
Nets routed again            none                0                   0
============================ =================== =================== ===================

Swaps were 4,898 LVT to RVT, 2,240 SLVT to LVT and 3,745 SLVT to RVT, in
696 s. The margins cost 0.7 uW of the top's leakage.

Flat timing (``make flat-timing-eco``), every recovered tile copy with its
own gates and wires::

    func   SS  PASS  setup       0.7 ps          0.0 ps      0  hold     23.6 ps        0.0 ps      0    39 s
    func   FF  PASS  setup     183.0 ps          0.0 ps      0  hold      7.7 ps        0.0 ps      0    46 s
    shift  SS  PASS  setup    3605.9 ps          0.0 ps      0  hold     23.6 ps        0.0 ps      0    39 s
    shift  FF  PASS  setup    3954.5 ps          0.0 ps      0  hold      7.7 ps        0.0 ps      0    48 s

The worst endpoint inside the tile copies holds +4.0 ps. The worst of all
is a path of the top's own, from the frame scheduler's ``loading`` to
``count_l3_total[5]``, at +0.7 ps: flat timing reads it 4.3 ps below the
recovery's +5.0 ps, more than the 3.7 ps of top_vt_eco_02. The margin is
thin.

2 Where the recovery stopped
============================

In the recovery's session, where the tiles' pins carry 9 ps of extra
uncertainty, so that a slack of 5.0 ps at a tile pin is 14.0 ps by the
tile's view::

    setup    u_archive_west.g_slice[*].data_q[*]/D                            36        5.0
    setup    u_hit_writer.g_queue[*].u_queue.g_entry[*].stored_entry[*]/D       24        5.1
    setup    u_linker.g_lane[*].u_lane.read_slot[*]/D                         23        6.2
    setup    u_linker.g_lane[*].u_lane.count[*]/D                              6        6.4

    u_hit_writer.g_queue[*].u_queue.g_entry[*].stored_entry[*]/D              89        5.1
    u_tile[*]/dbl_a_data[*]                                                   60        5.0
    u_archive_west.g_slice[*].data_q[*]/D                                     51        5.0
    u_enumerator.u_frame_sched.anchors[*][*]PP0P_/D                           48        5.5
    u_tile[*]/dbl_b_data[*]                                                   41        5.0

The west archive stage, the hit writer's queues, the linker's lanes and the
doublet buses into the tiles hold the last picoseconds; 4,365 candidates
were not tried because their own worst path would have fallen below the
floor.
