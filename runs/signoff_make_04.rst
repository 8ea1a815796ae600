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

The closed top's run had passed every check that had ended when it was
stopped at the session's end, 10,780 s after it started and before its
verdict. It was then in its routing check, which rechecks the router's
markers window by window. The checks of the levels, the goals (mean
arrival and port register skew) and the record had not reported, so the
run gives no verdict and wrote no figures to runs/signoff.csv. The
recovered top's run did not start. The 26 checks that had ended, all
passed::

    lock size structure design bench coverage equiv rtl gatesim mutants
    placement lvs grid crossings power parasitics electrical slack corners
    macros drc exceptions clocks constrained sdc ir

Its checks gave the figures below.

====================================== =============== ===============
Check                                  This run        signoff_make_03
====================================== =============== ===============
Setup, func SS                         +15.1 ps        +13.9 ps
Hold, func FF                          +9.8 ps         +2.1 ps
Static drop, VDD                       1.39%           1.61%
====================================== =============== ===============

The run took longer than signoff_make_03's 6,192 s. Its exceptions, clocks
and SDC checks ended at 9,937 s and its drop analysis at 10,780 s.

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

``make power-breakdown`` reads a finished sign-off report, so it could not
run on this one, and the relaid top's power is not given here.
