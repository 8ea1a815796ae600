.. ============================================================================
.. top_port_skew_01.rst
.. Port register skew of the relaid top traced at FF
.. ============================================================================

=========================================================
top_port_skew_01: port register skew of the relaid top
=========================================================

The closed top's sign-off in signoff_make_04 read the port register skew of
``clk`` as 46.8 ps at FF (29.5 ps at SS, 41.9 ps at TT), against the goal of
35 ps and 37.9 ps on release 1.1's earlier layout. The flow's own check
(``make port-clocks-top``) read 33.4 ps at FF on the same layout. Both were
traced with OpenSTA sessions at FF on the sign-off's netlist, libraries,
effective SDC and derates, once with the sign-off's parasitics and once
with the flow's ``7_eco.spef``. On the sign-off's parasitics the sessions
gave every register of the sign-off's own FF table within 0.05 ps. The
session scripts are not part of the project. SS and TT were not timed.

1 Late end of the spread
========================

The latest port registers are the 20 flops of ``u_archive_east.g_slice[1]``
on one leaf buffer, ``clkbuf_leaf_2__018695_``, all at 399.5 to 399.9 ps
against the mean of 353.1 ps over the 16,083 ``clk`` sinks. The path to
``data_q[37]`` is compared below with that mean.

================================================ ========= ======= =======
Point on the path                                 Register  Mean    Excess
================================================ ========= ======= =======
Gate ``u_archive_east.g_slice[1].u_gate.u_icg``   320.4 ps  313.4   +7.0
Gate output                                       333.6 ps  325.3   +8.3
Leaf buffer input                                 363.9 ps  336.5   +27.4
Leaf buffer output                                388.2 ps  351.8   +36.4
Register clock pin                                399.9 ps  353.1   +46.8
================================================ ========= ======= =======

Trunk, branch and regional root add nothing against the mean register. The
gate's clock runs 23 um north to ``clkbuf_0__018695_``, 70 um south to the
leaf buffer at (285.61, 181.17) um, and 36 to 41 um north again to its 20
registers in ``fence_1_east``. The two sibling leaves stand beside the first
buffer and reach their 44 registers at 382.7 to 384.2 ps, so the detour of
leaf 2 costs about 16 ps. The 2 um between the tile column and the east
fence holds no cell beside tile row 1, so all 38 tree buffers near slice 1
stand in the two channel mouths (y 175 to 182 and 250 to 257 um). The leaf
stands at the same place from ``5_cts.def`` on. Why the tree builder chose
the southern mouth was not traced.

2 Own check against the sign-off
================================

The own check reads the flow's extraction, which leaves out via resistance.
The sign-off's SPEF equals the recovery stage's ``7_eco_rc.spef``
(``flow/extract_rc.tcl``) but for its date line. At FF the two readings
give:

========================================= ============ ============
Figure at FF                               Flow SPEF    Sign-off
========================================= ============ ============
Worst register at ``clktrunk_clk_sides``   144.2 ps     160.3 ps
Worst register                             372.7 ps     399.9 ps
Mean of the ``clk`` sinks                  339.2 ps     353.1 ps
Worst register from that mean              33.5 ps      46.9 ps
========================================= ============ ============

The long trunk nets read slower in the sign-off's extraction (12.5 ps of
wire delay more up to ``clktrunk_clk_sides``). The 6,470 sinks that leave
the trunk at ``clktrunk_clk_1`` move 2.0 ps on average, so the mean moves
13.8 ps while the worst register moves 27.2 ps, the most of any sink. The
own check therefore reads the port registers' spread about 13 ps short at
FF. It was not changed to read ``7_eco_rc.spef``.

3 Not determined
================

The earlier layout no longer exists, and its records name neither its
worst port register nor its corner, so it is not known whether its 37.9 ps
had the same detour.
