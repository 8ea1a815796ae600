.. ============================================================================
.. tile_route_01.rst
.. Clock tree, routing and ECO of the tile
.. ============================================================================

========================================
tile_route_01: clock tree to routed tile
========================================

The placed tile of tile_place_02 was taken through the new stages of
``make views-tile``: clock tree, routing, ECO, GDS and views, at eight
threads pinned to eight cores. The repair stages load SS and FF in one
session and repair both, and hold cells come from the RVT library alone. The
stages from the clock tree to the views took 70 s.

1 Clock tree
============

The tree was built from RVT buffers (``BUFx12f`` at the root, ``BUFx4`` to
``BUFx12f`` below) with 20 ps of skew allowed and a 60 ps slew aimed at the
registers at SS. Clock wires were priced with the values of M5, on which the
trunk runs, in place of the platform's clock estimate. The scan enable,
which placement leaves unbuffered because case analysis holds it, got one
buffer at its port ahead of its tree. The tree holds 397 buffers, with 240
to 248 ps of insertion delay at SS and 8 ps of skew between the registers.
The clock gates receive the clock about 100 ps ahead of their registers.

After the tree the constraints were read again, so that the port budgets
count from the tree's mean arrival. Setup was then repaired towards the
100 ps reserve and hold to 10 ps, which took 798 hold buffers. The enable
paths from the issue ports to the first stage's clock gate became the
latest paths, because the gate's early clock takes their time::

    Startpoint: iss_valid (input port clocked by clk)
    Endpoint: g_gate[0].u_gate.u_icg
                      255.7  255.7   clock network delay (propagated)
                      600.0  855.7 ^ input external delay
                      130.8 1130.8   clock network delay (propagated)
                      -89.5 1011.3   library setup time
                              48.2   slack (MET)

2 Routing
=========

The tile was routed on M2 to M6, with the clock on M4 to M6 and 25% of every
layer's capacity held back in global routing. Global routing cleared its
first overflow (389 tracks on 247 edges) in four rounds of its own and ended
with none, so no setting was changed. The fullest spot, at 103% of what
detailed routing can fill, lies at the pin edge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              160528         27927           17.40%             0 /  0 /  0
    M3              268353         70479           26.26%             0 /  0 /  0
    M4              202380         54399           26.88%             0 /  0 /  0
    M5              189551         30075           15.87%             0 /  0 /  0
    M6              120615         22966           19.04%             0 /  0 /  0
    Total           941427        205846           21.87%             0 /  0 /  0

Repair on global routes added 451 hold buffers and 82 setup buffers.
Detailed routing ended clean in its sixth iteration, after 3,103, 694, 181,
63 and 23 violations. The kit's LEF has no antenna rules, so the antenna
check found nothing to repair. Fillers of all three Vt flavours were placed
after routing.

The ECO stage read the routed database, extracted it and found no setup,
hold, slew or capacitance miss, so it passed the database through
unchanged. Its repair round was tried once on a scratch copy with the
margins raised to 80 ps of setup and 12 ps of hold. It added 462 RVT hold
buffers, routed 26 nets again without a violation and ended at +72.6 ps and
+12.1 ps. The GDS was merged with the cells' GDS in KLayout (210 cells, no
empty cell), with the LEF files given by full path so that every via is
kept.

3 Figures
=========

The figures of each stage are given below, from placement parasitics up to
the tree and from extracted wires after routing.

==================== ============= ============= ============= =============
Figure               Placed        Clock tree    Global route  Routed
==================== ============= ============= ============= =============
Setup WNS at SS      +129.3 ps     +48.2 ps      +60.5 ps      +73.1 ps
Hold WNS at SS       +20.4 ps      +15.3 ps      +25.5 ps      +23.8 ps
Setup WNS at FF      +254.2 ps     +201.9 ps     +210.4 ps     +215.8 ps
Hold WNS at FF       +5.1 ps       +10.0 ps      +10.1 ps      +7.8 ps
Cells                30,068        31,422        31,871        31,871
Cell area            4,509.2 um2   4,684.8 um2   4,731.0 um2   4,731.0 um2
RVT / LVT / SLVT     48/33/19%     53/32/15%     51/31/18%     51/31/18%
==================== ============= ============= ============= =============

The global route column gives the figures after its repair. Every hold
buffer (1,249) and every tree buffer (397) is RVT. The 89 clock gates keep
the LVT and SLVT cells that synthesis and placement gave them.

4 Open
======

The latest paths after routing run from ``iss_first`` to the first stage's
clock gate (+71.8 ps) and from ``iss_kind`` through the hit ordering into
``point_a`` and ``point_c`` (+93.7 to +100 ps). Every other path holds the
100 ps reserve. These port paths have 370 ps inside the tile by the
specification's budget, and the gate's early clock takes about 100 ps of
it, so the reserve for the Vt recovery falls short by up to 28 ps there.
Timed on the routed tile with its wires unchanged, an SLVT clock gate of
the same footprint (``ICGx5p33DC_ASAP7_75t_SL``) on the first stage takes
that path to +91.2 ps and the worst path of ``point_a`` to +95.3 ps. The
database was not changed, because it had been signed off.
