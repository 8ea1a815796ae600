.. ============================================================================
.. release_01.rst
.. Release 1.0: every level's release bars
.. ============================================================================

=====================================================
release_01: release 1.0 at commit d17e481
=====================================================

A clean clone of commit d17e481, with an empty build folder, rebuilt all four
layouts with the targets, threads and cores of the layout steps of
``make signoff``::

    make views-tile gds-top vt-eco-views-tile vt-eco-views-top THREADS=8 CPUS=0-7

and then ran the release target, which gives each level one whole run of the
sign-off command with ``--release`` (nothing may be open), one level at a
time, and compares each run's figures with the record of signoff_make_02
(runs/signoff.csv)::

    make release

Every level passed. The layouts came out byte for byte as in signoff_make_02
(SHA-256 of the routed DEFs ``e36cbd470204...`` and ``092725c99e3f...``
closed, ``0787eb2b8b1e...`` and ``77a0c7e05b31...`` recovered; recovered top
GDS ``ffe79f7d2abf...``). CI (``.ci/run``) passed at d17e481 in 946 s, beside
the layout builds.

1 Verdicts
==========

The release target's summary and verdict lines::

    PASS  tfp_tile-release       504 s
    PASS  tfp_tile_eco-release   496 s
    PASS  tfp_top-release       7214 s
    PASS  tfp_top_eco-release   6734 s
    release: wall time 14948 s

    SIGNOFF PASS tfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfp_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tfp_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each level counts one check more than in signoff_make_02, since the
``record`` check, which does not apply to a recording run, passed here with
every figure equal to the record. The recovered top's ``levels`` check read
the recovered tile's release report (``build/signoff/tfp_tile_eco/report.json
says PASS``). The recovered top's power at TT on the workload is 238.5 mW and
the recovered tile's latency 21 cycles, as recorded.

2 Timing at both corners
========================

The table gives the worst slack of the functional mode by the sign-off's
views, from each release report. Shift-mode hold equals functional hold at
every level.

============== ============ ============ ============ ============
Level          Setup SS     Setup FF     Hold SS      Hold FF
============== ============ ============ ============ ============
tfp_tile       +73.7 ps     +216.4 ps    +23.6 ps     +7.8 ps
tfp_tile_eco   +13.7 ps     +190.0 ps    +23.5 ps     +7.6 ps
tfp_top        +19.1 ps     +177.4 ps    +10.8 ps     +7.9 ps
tfp_top_eco    +9.0 ps      +171.9 ps    +26.2 ps     +7.7 ps
============== ============ ============ ============ ============

3 Own checks at the same commit
===============================

The own checks of ``make signoff`` were run in the same build beside the
release runs, on one core, with the targets that ``make signoff`` calls.
Every one passed, in 550 s::

    PASS  floorplan            5 s
    PASS  scan-tile            2 s
    PASS  scan-top            11 s
    PASS  xcheck               2 s
    PASS  port-clocks         22 s
    PASS  flat-timing        199 s
    PASS  clock-relation      12 s
    PASS  vt-shares            9 s
    PASS  flat-timing-eco    194 s
    PASS  vt-shares-eco        9 s
    PASS  vt-report           10 s
    PASS  handoff             75 s

Flat timing read the same figures as signoff_make_02 (recovered top: func SS
setup +0.9 ps, FF hold +4.7 ps; closed top: func SS setup +9.3 ps, FF hold
+7.8 ps), the leakage report equals vt_leakage_02, and the hand-off check
found all views of both levels (``check_handoff: tfp_top: 11 views``).

4 What this run is not
======================

``make signoff`` was run as one command, with ``--record``, at commit 9a8bd96
(signoff_make_02, 13,808 s), and not at d17e481. The two commits differ in
documents, run records, the record that signoff_make_02 wrote and the
release target of the Makefile, so every layout input is the same, and the
layouts above equal that run's. At d17e481 its parts were run here one by
one: the layouts, all four levels' sign-off (as release runs, which make
every check that ``make signoff``'s runs make, and the record check) and
every own check. The two runs together take about eight hours, more than
one working session, so they were not repeated back to back at one commit.

The release took 14,948 s (4 h 9 min). Its top runs took longer than
signoff_make_02's (7,214 and 6,734 s against 5,693 and 6,284 s), most of it
in the sign-off's timing audit of each mode at SS, which runs on one thread
(about 30 minutes a mode).
