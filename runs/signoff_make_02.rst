.. ============================================================================
.. signoff_make_02.rst
.. One make signoff of all four levels from a clean checkout
.. ============================================================================

======================================================================
signoff_make_02: closed and recovered levels signed off by make signoff
======================================================================

A clean clone of commit 9a8bd96, with an empty build folder and the pending
list empty, ran the project's sign-off target once::

    make signoff

It rebuilt both closed levels from synthesis to GDS, ran the Vt recovery on
both (the open extractor's parasitics, tile_vt_eco_04 and top_vt_eco_05),
ran the sign-off command on all four levels with ``--record``, one whole
run at a time, and every own check. Every step passed, and the run took
13,808 s of wall time (3 h 50 min). The figures recorded by the run are
committed in runs/signoff.csv. The routed DEFs came out byte for byte as in
the stages of those records (SHA-256 ``e36cbd470204...`` and
``092725c99e3f...`` closed, ``0787eb2b8b1e...`` and ``77a0c7e05b31...``
recovered; recovered top GDS ``ffe79f7d2abf...``).

1 Steps
=======

::

    PASS  tile-layout         88 s
    PASS  top-layout         460 s
    PASS  tile-signoff       682 s
    PASS  floorplan            5 s
    PASS  scan-tile            3 s
    PASS  scan-top            10 s
    PASS  xcheck               2 s
    PASS  port-clocks         15 s
    PASS  flat-timing        163 s
    PASS  clock-relation      10 s
    PASS  vt-shares            7 s
    PASS  tile-eco-layout    547 s
    PASS  tile-eco-signoff   503 s
    PASS  top-eco-layout     736 s
    PASS  flat-timing-eco    162 s
    PASS  vt-shares-eco        6 s
    PASS  vt-report           10 s
    PASS  handoff             60 s
    PASS  top-signoff       5693 s
    PASS  top-eco-signoff   6284 s
    signoff: wall time 13808 s

The verdict lines::

    SIGNOFF PASS tfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfp_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tfp_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

2 Figures
=========

=============================== =============== =============== =============== ===============
Figure                          tfp_tile        tfp_tile_eco    tfp_top         tfp_top_eco
=============================== =============== =============== =============== ===============
Setup, func SS                  +73.7 ps        +13.7 ps        +19.1 ps        +9.0 ps
Hold, FF                        +7.8 ps         +7.6 ps         +7.9 ps         +7.7 ps
Setup, shift SS                 +9,073.7 ps     +9,013.7 ps     +3,723.8 ps     +3,619.6 ps
Static drop, worst rail         0.30%           0.30%           1.23%           1.23% (8.58 mV)
Power at TT, workload           13.57 mW        13.19 mW        243.6 mW        238.5 mW
Leakage in that power           0.074 mW        0.034 mW        1.13 mW         1.07 mW
Clock slew at TT                34.4 ps         34.4 ps         41.6 ps         41.6 ps
Port register skew              5.1 ps          5.1 ps          46.7 ps         46.7 ps
Tile latency / fit rate         21 cycles       21 cycles       11.534 G/s      11.534 G/s
Router violations, DRC          0, 0            0, 0            0, 0            0, 0
=============================== =============== =============== =============== ===============

The recovered levels' ``frozen`` checks passed: each kept ports, logic,
placement, clock tree, pins and outline of its closed level. The recovered
top's ``levels`` check read the recovered tile's report as PASS. The top's
mutant survivor is ``u_sram[1].ce`` stuck at 1, as before.

Own checks after the recovery: flat timing of the recovered top passed in
both modes at SS and FF (func SS setup +0.9 ps, FF hold +4.7 ps, as in
top_vt_eco_05); both recovered levels meet the Vt mix; the leakage report
equals vt_leakage_02; the hand-off views of both levels were built and
checked (``check_handoff: tfp_top: 11 views``).

3 Time
======

The top's two sign-off runs took 5,693 and 6,284 s one after the other
(routing is the longest check in each), so they make 87% of the wall time.
The release runs (``make release``) were not made in this run: the sign-off
refuses ``--release`` together with ``--record``, and compares a release's
figures with this record.
