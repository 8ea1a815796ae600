.. ============================================================================
.. signoff_make_03.rst
.. Release 1.1's make signoff, as far as it ran in one session
.. ============================================================================

======================================================================
signoff_make_03: make signoff of release 1.1, as far as the tops went
======================================================================

A clean clone of commit 0a97dd5, with an empty build folder, ran the
project's sign-off target once (``make signoff``). It rebuilt all four
layouts, ran the sign-off command with ``--record`` on each level, one
whole run at a time, and every own check. The recovered top's run was
stopped two minutes after it started, since it could not end within the
session, so this record holds the other three levels and the own checks, and runs/signoff.csv
still holds release 1.0's figures. The routed DEFs equal those of top_route_05 and top_vt_eco_06
byte for byte (closed top ``7f03d92be32a...``, closed and recovered tile
``e36cbd470204...`` and ``0787eb2b8b1e...``).

1 Steps
=======

The steps that had ended::

    PASS  tile-layout         90 s
    PASS  top-layout         358 s
    PASS  tile-signoff       619 s
    PASS  floorplan           24 s
    PASS  scan-tile            2 s
    PASS  scan-top            21 s
    PASS  xcheck               1 s
    PASS  port-clocks         19 s
    PASS  flat-timing        175 s
    PASS  clock-relation      12 s
    PASS  vt-shares            6 s
    PASS  clock-targets       34 s
    PASS  tile-eco-layout    557 s
    PASS  tile-eco-signoff   672 s
    PASS  top-eco-layout     976 s
    PASS  flat-timing-eco    244 s
    PASS  vt-shares-eco        6 s
    PASS  vt-report           11 s
    PASS  handoff             66 s

The tiles' verdicts::

    SIGNOFF PASS tfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfp_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Their figures equal release 1.0's: setup +73.7 and +13.7 ps at SS, hold
+7.8 and +7.6 ps at FF, drop 0.30%, 13.57 and 13.19 mW, 21 cycles.

2 The closed top's run
======================

The closed top's run took 6,192 s and ended::

    SIGNOFF FAIL tfp_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but the goals, where both clock goals of release 1.1
missed::

    fail port_skew_ns: 0.037914 (at most 0.035)
    fail clock_arrival_clk_func_SS_ns: 0.62211 (at most 0.5) [open: ...]

The run read the pending list from the clone at 0a97dd5, which named the
arrival goal only, so the verdict is FAIL and not OPEN. The port register
skew is now listed too. Its slack check gave the figures below.

====================================== =============== ===============
Check, func mode                       SS              FF
====================================== =============== ===============
Setup (``u_archive_west.g_slice[2]``   +13.9 ps        +204.1 ps
gate's enable)
Hold                                   +25.8 ps        +2.1 ps
Output setup / hold                    +111.2 / +140.8 +233.5 / +59.4
Lock-up latch setup                    +337.6 ps       +406.5 ps
Mean ``clk`` arrival                   622.1 ps        355.3 ps
====================================== =============== ===============

The worst hold at FF, +2.1 ps, is on the archive input
``u_archive_west.g_slice[1].data_q[60]``. Against release 1.0 the mean
arrival fell from 679 to 622 ps and the port register skew from 46.7 to
37.9 ps, both short of their goals of 500 and 35 ps. The clock slew at TT
is 40.5 ps, the static drop 1.61% and the workload power 250.77 mW
(243.6 mW). The fit rate stays 11.534 G fits/s.

The recovered top's run started after it and was stopped before any of
its checks had reported.

3 Own checks and power
======================

Every own check that had run passed: the scan shift through all 32 chains
of the routed netlists, flat timing of the closed top (setup +17.4 ps at
func SS, hold +7.8 ps at FF) and of the recovered top (setup +2.8 ps, hold
+5.8 ps), port register clocks, the clock relation, the clock targets
(5,854 hold buffers, 104 scan links with buffers, 227 between the clocks,
taps within 8.6 ps at SS and 5.3 ps at FF) and the Vt report.

``make power-breakdown`` on that run gives the top's own power by kind
below, at TT on the workload, with release 1.0's run beside it. Its sum
equals the sign-off's power less the macros in both runs.

============================ =============== ===============
Own cells                    Release 1.0     Release 1.1
============================ =============== ===============
Clock tree and gates         5.98 mW         12.99 mW
Hold buffers                 1.37 mW         1.47 mW
Flops and latches            6.63 mW         6.77 mW
Other logic                  12.14 mW        12.04 mW
Total                        26.12 mW        33.26 mW
============================ =============== ===============

The clock tree's power more than doubled: the builder's separate trees
below the taps and regions took 3,585 clock cells, mostly ``BUFx12f``,
against release 1.0's 2,034, mostly ``BUFx6f``, and the gates grew with
their copies. The hold buffers use slightly more power although they are a
third as many, since most now sit on the archive input bus, which
switches every cycle of the workload.
