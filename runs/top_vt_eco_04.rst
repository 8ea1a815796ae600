.. ============================================================================
.. top_vt_eco_04.rst
.. Vt recovery of the top at 9 ps, after the sign-off's slack miss
.. ============================================================================

===================================================================
top_vt_eco_04: the top's recovery at 9 ps (sign-off slack -0.9 ps)
===================================================================

The whole sign-off of top_vt_eco_03 (top_eco_signoff_01) failed on setup at
SS by 2.1 ps, on a path that the flow's timer had held at +5.0 ps or more.
The top's floor was raised to 9 ps, which is all that the closed top allows:
the recovery never goes below the start (+9.3 ps in the flow's timer). The
tiles' clock pins keep their 9 ps of extra setup uncertainty, so paths into
the tiles keep 18 ps. The stage ran in a separate clone of commit 09fe665
with ``VT_SETUP_MARGIN = 9`` and the build of top_vt_eco_03 copied in, by
``make vt-eco-views-top``, ``make vt-report`` and
``make flat-timing-eco``; only the top's recovery and its views ran again.
That clone's Makefile was the one of e1be20f, whose stamps the copied build
carried; the two differ only in the values that the recovery's stamp
hashes, not in any command.

============================ =================== ===================
Figure                       top_vt_eco_03       top_vt_eco_04
============================ =================== ===================
Floor (setup, flow's timer)  5 ps                9 ps
Cells changed                10,883              10,731
SLVT / LVT / RVT             1.1 / 6.9 / 91.9%   1.2 / 7.1 / 91.7%
Leakage at TT, own logic     45.1 uW             46.1 uW
Block leakage at TT          1,538.6 uW          1,539.6 uW
Setup WNS, func SS (flow)    +5.0 ps             +9.0 ps
Hold WNS, FF (flow)          +8.7 ps             +8.7 ps
Flat setup, func SS / FF     +0.7 / +183.0 ps    +4.0 / +184.1 ps
Flat hold, func SS / FF      +23.6 / +7.7 ps     +23.6 / +7.7 ps
Sign-off setup, func SS      -2.1 ps (whole run) -0.9 ps (slack only)
============================ =================== ===================

The recovered ``8_vt_eco.def`` has SHA-256 ``5a03bba59e47...``. The
sign-off's slack check alone (``signoff run signoff/tfp_top_eco.toml --only
slack``) then read::

    fail setup/func/SS: -0.000905 ns (at least 0), u_archive_west.g_slice[7].data_q[53]$_DFF_P_/QN
         to u_archive_east.g_slice[7].data_q[53]$_DFF_P_/D; 1 of 38058 endpoints miss, by 0.000905 ns in all

The worst path is now the archive bus across the die, which the flow's
timer holds at +9.0 ps or more: the sign-off reads it at least 9.9 ps
lower. The two timers' difference depends on the path, up to about 10 ps
either way, so a floor in the flow's timer, capped at the closed top's
+9.3 ps, cannot bound the sign-off's reading. Two attempts have failed.
The next one should judge the swaps by the sign-off's own timer, or take
back the swaps on the paths that the sign-off reads short. This database
has had no whole sign-off run.
