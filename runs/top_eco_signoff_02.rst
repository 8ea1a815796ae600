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
sign-off of signoff_make_04 stands. The top undid one swap for limits
(``load_slew1503``) and otherwise made the same choices:

============================== =================== ===================
Figure                          First recovery      This recovery
============================== =================== ===================
Cells changed                   14,502              14,501
Undone for limits               0                   1
Setup at SS / hold at FF        +9.0 / +9.8 ps      +9.0 / +9.8 ps
Own leakage at TT               53.0 uW             53.0 uW
``8_vt_eco.def``                ``97aa07163299...`` ``ad78ccf4ba04...``
============================== =================== ===================

3 Second run
============

The second run, on the new recovery (GDS ``375874f50d20...``) at commit
95780c2, started at once and had not ended when this record was written.

