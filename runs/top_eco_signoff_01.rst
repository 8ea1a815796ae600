.. ============================================================================
.. top_eco_signoff_01.rst
.. Whole sign-off of the recovered top: setup misses by 2.1 ps
.. ============================================================================

==============================================================
top_eco_signoff_01: whole sign-off of the recovered top (FAIL)
==============================================================

The recovered top of top_vt_eco_03 (``8_vt_eco.def`` SHA-256
``039884ad58b2...``, GDS ``a7fe8cfc2fc7...``), with the recovered tile of
tile_eco_signoff_01 as its macro, was given one whole run of the sign-off
command at commit 405c6e4, with its figures recorded in runs/signoff.csv::

    taskset -c 0-13 signoff run -j 8 --record signoff/tfp_top_eco.toml --out build/signoff/tfp_top_eco

It took 6,377 s. The verdict line::

    SIGNOFF FAIL tfp_top_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record

1 The failure
=============

::

    fail setup/func/SS: -0.002122 ns (at least 0), u_enumerator.u_frame_sched.load_buffer$_DFFE_PP_/QN
         to u_enumerator.u_frame_sched.lnk_cfg_window[1]$_DFFE_PP_/D; 2 of 38058 endpoints miss, by 0.003027 ns in all

The path lies in the top's own logic: the frame scheduler's ``load_buffer``
fans out through eight inverters and buffers to ``lnk_cfg_window[1]``. The
recovery had left every path of the top at +5.0 ps or more in the flow's
timer, so the sign-off reads this path at least 7.1 ps lower. On the closed
top the two timers differed the other way (sign-off +19.1 ps against the
flow's +9.3 ps worst), so the difference depends on the path and the
recovery's floor in the flow's timer does not bound it.

2 What passed
=============

============ =========================================================================
Check        Figure
============ =========================================================================
frozen       ports, logic, placement, clock tree, pins, pin order and outline kept;
             10,883 cells resized, none added, removed or moved, no net rerouted
slack        35 of 36 items; hold +7.7 ps at FF; setup -2.1 ps at SS (the failure)
clocks       clock slew 41.6 ps at TT; port register skew 46.7 ps at SS
ir           VDD 1.22%, VSS 1.23% against 2.5%
power        238.6 mW at TT on the workload (243.6 mW closed), 1.07 mW of it leakage
bench        11.534 G fits/s
levels       the recovered tile's report says PASS
drc, lvs,    passed as on the closed top
routing
============ =========================================================================

3 Next attempt
==============

A second recovery with a 9 ps floor (top_vt_eco_04) moved the worst path
to the archive bus and still missed by 0.9 ps in the sign-off's slack check.
