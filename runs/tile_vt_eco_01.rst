.. ============================================================================
.. tile_vt_eco_01.rst
.. Vt leakage recovery on the closed tile
.. ============================================================================

===============================================
tile_vt_eco_01: Vt leakage recovery on the tile
===============================================

1 The recovery
==============

The closed tile (``build/tfp_tile/results/7_eco.odb``, the database of
tile_signoff_03, rebuilt byte for byte at three threads before this run)
was taken through the Vt recovery ECO, ``make vt-eco-tile THREADS=3
CPUS=12-14``. The stage (``flow/vt_recover.tcl``) writes into
``build/tfp_tile_eco`` and leaves the closed database as it is.

The stage reads the routed tile with the SS and FF libraries, extracts the
routed wires with the flow's RC rules and times both modes (``func`` and
``shift``) at both corners in one session. Every SLVT or LVT logic cell is a
candidate for the next flavour up (SLVT to LVT, LVT to RVT), with the same
footprint, pin shapes and routing obstructions. Clock gates, clock buffers,
registers and every other cell with a pin on the clock network keep their
flavour. Each candidate is swapped once and back to measure the setup slack
that the swap spends at its own output, and the candidates are then taken in
order of TT leakage saved per ps of slack spent. A swap is kept while setup
at SS stays at or above 20 ps and hold at FF at or above 5 ps in both modes
(``VT_SETUP_MARGIN`` and ``VT_HOLD_MARGIN``, both provisional), and a cell
that has taken its first step joins the queue again for the second. TT
leakage is the sum of each cell's unconditional ``leakage_power`` values in
the TT Liberty. ``repair_timing -recover_power`` was not used.

2 Results
=========

The stage ran in 1,319 s, of which 721 s measured the slack that each swap
spends. Its log ends with::

    vt_recover: 14855 swaps tried, 12010 cells changed, stopped: {own path} 4972 {setup elsewhere} 125
    vt_recover: 0 swaps undone for limits, 0 limit violations left
    vt_recover: 0 nets on changed pin shapes, 0 of 35605 nets wired otherwise than at the start

The swaps by kind are given below.

================ ========
Swap             Cells
================ ========
SLVT to LVT      2,426
SLVT to RVT      2,720
LVT to RVT       6,864
Total            12,010
================ ========

No net was routed again. Every swap keeps the pin shapes, and the NETS and
SPECIALNETS sections of ``8_vt_eco.def`` equal those of the closed DEF, net
for net. The sign-off command's frozen check agrees (cells_resized 12,010,
cells_moved 0, nets_rerouted 0).

The recovery stopped on setup at SS in the curvature unit. The swaps that
were undone were stopped mostly by the chord differences
(``u_curvature.dy1[*]``, 101 swaps) and by the first Newton-Raphson step of
the third reciprocal unit. A further 4,972 candidates were skipped because
their own worst path would have fallen below the floor. The endpoints that
now lie within 5 ps of the floor are the curvature products
(``c_high_product``, ``c_low_product``), the input registers behind the
issue ports (``point_a``, ``point_b``, ``point_c``), the chi-square terms,
the cross products and the reciprocal estimates::

    u_curvature.u_rsqrt_3.offset_1[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1161.11 1141.11   20.00 (MET)
    u_curvature.dy1[15]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)                1152.07 1132.06   20.01 (MET)
    u_curvature.u_rsqrt_2.estimate_2[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1156.89 1136.87   20.01 (MET)

3 Check
=======

Views and GDS of the recovered tile were written by ``make
vt-eco-views-tile THREADS=3 CPUS=12-14``. The sign-off command's timing
group was then run on its DEF with ``signoff/tfp_tile_eco.toml``::

    taskset -c 12-14 signoff run -j 3 signoff/tfp_tile_eco.toml --only timing,electrical --out build/h_vt_tile
    PASS  electrical   13 of 13 items passed, 258 s
    PASS  slack        30 of 30 items passed, 259 s
    figures: period_ns=1 setup_slack_ns=0.023014 hold_slack_ns=0.007653 timed_endpoints=18558 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL tfp_tile_eco (not signed off): 8 passed

Parasitics, corners, exceptions, clocks, constrained and sdc passed as well.
The worst setup path at SS runs from ``iss_first`` to ``point_c[16]``, the
worst hold path at FF is the scan path from ``u_curvature.dx2[11]`` to
``u_curvature.dy3[13]/SI``, and the worst slew is 0.242 ns against 0.320 at
SS. The frozen check was run alone as well (``--only frozen --out
build/h_vt_tile_frozen``) and passed its seven items.

The figures before and after are given below. Slacks are the sign-off
command's, and shares and leakage the stage's.

=============================== ===================== =====================
Figure                          Closed tile           After recovery
=============================== ===================== =====================
Setup WNS, func SS              +73.7 ps              +23.0 ps
Setup WNS, shift SS             +9,073.7 ps           +9,023.0 ps
Hold WNS, func FF               +7.8 ps               +7.7 ps
Hold WNS, shift FF              +7.8 ps               +7.7 ps
TNS, setup and hold             0                     0
SLVT / LVT / RVT, logic cells   18.2 / 31.3 / 50.5%   2.1 / 17.3 / 80.6%
TT leakage, other logic         79.18 uW              10.38 uW
TT leakage, registers           22.27 uW              22.27 uW
TT leakage, clock network       6.20 uW               6.20 uW
TT leakage, tile                107.66 uW             38.86 uW (-63.9%)
Cells                           31,871                31,871
Cell area                       4,731.0 um2           4,731.0 um2
=============================== ===================== =====================

The flow's own session read +71.9 ps of setup before and +20.0 ps after,
so the sign-off command sees about 2 ps more than the stage.

4 Open
======

The registers and clock gates now hold 73% of the remaining leakage, and
their 991 SLVT and LVT registers are the largest lever left. They are kept
because their clock pins are on the clock network. The whole sign-off was
not run, so DRC (Vt implant layers next to swapped cells), LVS, power, IR,
equivalence, the bench and the goals, the tile latency among them, are
unchecked on this database. The leakage figures are Liberty sums, not the
sign-off power check's. The top's recovery is not done yet, and
``make signoff`` does not yet build or judge the ECO level.
