.. ============================================================================
.. signoff_make_04.rst
.. make signoff after the RTL mend, as far as it ran in one session
.. ============================================================================

=====================================================================
signoff_make_04: make signoff after the RTL mend, as far as it went
=====================================================================

The project's sign-off target (``make signoff``) ran once at commit
e9f60c0, in the main checkout, whose build folder already held the four
layouts of that commit's flow (top_relayout_01), so every layout step was
up to date. The run started at 17:00 and ran the sign-off command with
``--record`` on each level, one whole run at a time, and every own check.
The recovered top's run could not end within the session and was stopped,
so its level has no verdict here. CI (``.ci/run``) passed in a clean clone
of the same commit in 1,339 s, beside this run's tile sign-offs.

1 Steps
=======

The steps that had ended::

    PASS  tile-signoff      1080 s
    PASS  floorplan           50 s
    PASS  scan-tile            7 s
    PASS  scan-top            51 s
    PASS  xcheck               2 s
    PASS  port-clocks         47 s
    PASS  flat-timing        381 s
    PASS  clock-relation      32 s
    PASS  vt-shares           16 s
    PASS  clock-targets       82 s
    PASS  flat-timing-eco    391 s
    PASS  vt-shares-eco       10 s
    PASS  tile-eco-signoff  1084 s
    PASS  vt-report           17 s
    PASS  handoff             99 s

The tiles' verdicts, with figures equal to release 1.0's (setup +73.7 and
+13.7 ps at SS, hold +7.8 and +7.6 ps at FF, 13.57 and 13.19 mW, 21
cycles)::

    SIGNOFF PASS tfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfp_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

2 The closed top's run
======================

The closed top's run took 11,439 s and ended::

    SIGNOFF OPEN tfp_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but the goals, where both clock goals stay open in
signoff/pending::

    fail clock_arrival_clk_func_SS_ns: 0.61921 (at most 0.5) [open: ...]
    fail port_skew_ns: 0.04683 (at most 0.035) [open: ...]

It wrote its 15 figures to runs/signoff.csv. The recovered top's run
started after it and was stopped at the session's end before any of its
checks had reported, so runs/signoff.csv still holds release 1.0's figures
for that level.

Its checks gave the figures below.

====================================== =============== ===============
Check                                  This run        signoff_make_03
====================================== =============== ===============
Setup, func SS                         +15.1 ps        +13.9 ps
Hold, func FF                          +9.8 ps         +2.1 ps
Static drop                            1.44%           1.61%
Clock slew at TT                       47.7 ps         40.5 ps
Mean ``clk`` arrival, SS               619.2 ps        622.1 ps
Port register skew                     46.8 ps         37.9 ps
Power at TT, workload                  251.99 mW       250.77 mW
====================================== =============== ===============

The run took longer than signoff_make_03's 6,192 s: its exceptions, clocks
and SDC checks ended at 9,937 s. The port register skew rose from 37.9 to
46.8 ps against release 1.1's earlier layout, while the flow's own check
reads the port registers 25.5 ps (SS) and 33.4 ps (FF) from their mean.
The cause was not traced.

3 Own checks
============

Every own check passed:

- the scan shift through all 32 chains of the routed netlists,
- flat timing of the closed top (setup +15.6 ps at func SS, hold +7.8 ps
  at FF) and of the recovered top (setup +2.8 ps, hold +7.6 ps),
- port register clocks (top ``clk`` 25.5 ps from the mean at SS, 33.4 ps
  at FF),
- the clock relation (worst hold at FF +41.2 ps from ``axi_clk`` to
  ``clk`` and +47.0 ps back),
- the clock targets (5,457 hold buffers, 229 scan links with buffers, 100
  between the clocks, taps within 9.3 ps at SS and 5.1 ps at FF),
- the Vt shares and the Vt report (recovered top 1.5 / 7.5 / 91.0%, own
  leakage 212.7 to 53.0 uW at TT, block 2,535.8 to 1,542.5 uW),
- the hand-off views of both recovered levels.

``make power-breakdown`` on the closed top's run gives the top's own cells
34.48 mW at TT on the workload: clock tree and gates 12.38 mW, hold
buffers 1.49 mW, flops and latches 7.25 mW and other logic 13.36 mW,
against 33.26 mW in signoff_make_03. The sum equals the sign-off's power
less the macros.
