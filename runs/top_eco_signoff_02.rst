.. ============================================================================
.. top_eco_signoff_02.rst
.. Recovered top's sign-off on the relaid top, slew fix
.. ============================================================================

======================================================================
top_eco_signoff_02: sign-off of the recovered top on the relaid top
======================================================================

The recovered top of top_relayout_01 had not been signed off, since its
run in signoff_make_04 was stopped. It was given the sign-off command's
whole run, with its figures recorded, one run at a time and on the
recovered tile of signoff_make_04 (``8_vt_eco.def`` ``0787eb2b8b1e...``)::

    taskset -c 0-13 signoff run -j 8 --record signoff/tfp_top_eco.toml --out build/signoff/tfp_top_eco

1 First run: slew at scan enable pins
=====================================

The first run, at commit d9cbcda on the recovery of top_relayout_01
(``8_vt_eco.def`` ``97aa07163299...``), failed its electrical check at SS
in both modes::

    fail slew/func/SS: 41 pins over; worst u_linker.u_out.g_entry[0].u_gate.u_icg_part5/SE 0.3457 ns (at most 0.32)

Every check that had ended by then passed, slack included (setup +6.1 ps at
SS, hold +9.8 ps at FF), and the run was stopped at 4,273 s to mend the
cause. The 41 pins are the whole load of ``load_slew1503``, a ``BUFx2`` on
the scan enable tree that the recovery had swapped from LVT to RVT. The
recovery counts slew and load limits after its swaps and undoes the swap
of a violating net's driver, but it had found no violation. The flow's
timer gives a net that case analysis holds constant no transition, and
``scan_en`` is held in both modes: in the recovery's session the pin read
8 ps. The ECO stage already lifts those cases while it counts limits
(``ECO_LIFT_CASE``); the recovery did not.

2 Fix
=====

Commit 95780c2 counts the recovery's limits in the functional mode with
the case analysis of its ports lifted, at SS and FF, and sets the cases
again for timing. The ports come from the functional constraints. On the
failed database the new count reads the same 41 pins at 0.3455 ns, where
the old one read none.

The recovery then ran again on both levels (``make vt-eco-views-top
THREADS=8 CPUS=0-7``). The tile found no violation, and its recovered
layout came out byte for byte as before (``0787eb2b8b1e...``), so its
sign-off of signoff_make_04 stands. The top undid one swap for limits,
and ``load_slew1503`` is LVT again in its new netlist. The two top results
were not compared cell by cell.

============================== ===================== =====================
Figure                         First recovery        This recovery
============================== ===================== =====================
Cells changed                  14,502                14,501
Undone for limits              0                     1
Setup at SS / hold at FF       +9.0 / +9.8 ps        +9.0 / +9.8 ps
Own leakage at TT              53.0 uW               53.0 uW
``8_vt_eco.def``               ``97aa07163299...``   ``ad78ccf4ba04...``
============================== ===================== =====================

3 Second run
============

The second run, on the new recovery (GDS ``375874f50d20...``) at commit
95780c2, took 12,284 s and ended::

    SIGNOFF OPEN tfp_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Every check passed but the goals, where the two clock goals of the closed
top stay open in signoff/pending, with the same figures, since the
recovery keeps the clock cells::

    fail clock_arrival_clk_func_SS_ns: 0.61921 (at most 0.5) [open: ...]
    fail port_skew_ns: 0.04683 (at most 0.035) [open: ...]

The frozen check found 14,501 cells resized and none added, removed or
moved, and no net routed again. The run wrote its 15 figures to
runs/signoff.csv. Its checks gave the figures below, beside those of the
closed top (signoff_make_04) and of release 1.0's recovered top
(signoff_make_02).

====================================== ============= ============= =============
Check                                  This run      Closed top    Release 1.0
====================================== ============= ============= =============
Setup, func SS                         +6.1 ps       +15.1 ps      +9.0 ps
Hold, func FF                          +9.8 ps       +9.8 ps       +7.7 ps
Worst slew, func SS                    0.310 ns      0.310 ns      not kept
Static drop, VDD / VSS                 1.36 / 1.43%  1.39 / 1.44%  1.22 / 1.23%
Clock slew at TT                       47.7 ps       47.7 ps       41.6 ps
Power at TT, workload                  246.60 mW     251.99 mW     238.5 mW
====================================== ============= ============= =============

The worst setup path runs from the archive input ``arc_in_data[99]`` to
``u_archive_west.g_slice[1].data_q[35]``, which the recovery's own timer
had read at +9.0 ps or more. ``make power-breakdown`` on this run gives
the top's own cells 33.64 mW at TT (clock tree and gates 12.38 mW, hold
buffers 1.42 mW), against 34.48 mW closed.

The own checks of the recovered top ran again on the new recovery, beside
this run: flat timing (setup +2.8 ps at func SS, +191.5 ps at FF, hold
+23.5 and +7.6 ps, as before), the Vt shares and report (1.5 / 7.5 / 91.0%,
own leakage 212.7 to 53.0 uW at TT) and the hand-off views, all passed.
