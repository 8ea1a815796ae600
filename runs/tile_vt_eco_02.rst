.. ============================================================================
.. tile_vt_eco_02.rst
.. Vt leakage recovery on the tile at the derived margins
.. ============================================================================

========================================================
tile_vt_eco_02: Vt recovery of the tile at 3 ps of setup
========================================================

The margins that the recovery keeps are now derived in the project plan
(Vt plan): 3 ps of setup at SS and 5 ps of hold at FF in the flow's timer,
with extracted wires. tile_vt_eco_01 had kept a provisional 20 ps. The stage
was run again on the same closed database (``7_eco.def`` SHA-256
``e36cbd470204...``, the database of tile_signoff_04) with
``make vt-eco-tile THREADS=3 CPUS=12-14`` and ``make vt-eco-views-tile``.
Its log ends with::

    vt_recover: 15462 swaps tried, 12376 cells changed, stopped: {own path} 4377 {setup elsewhere} 122
    vt_recover: 0 swaps undone for limits, 0 limit violations left
    vt_recover: 0 nets on changed pin shapes, 0 of 35605 nets wired otherwise than at the start

The figures of the stage's report are given below, before and after the
recovery.

=========================== =================== ================== ==================
Figure                      Closed              tile_vt_eco_01     tile_vt_eco_02
=========================== =================== ================== ==================
Setup floor at SS           none                20 ps              3 ps
Setup WNS, func SS          +71.9 ps            +23.0 ps           +3.0 ps
Hold WNS, func and shift FF +7.8 ps             +7.7 ps            +7.6 ps
SLVT / LVT / RVT            18.2 / 31.3 / 50.5% 2.1 / 17.3 / 80.6% 2.0 / 15.5 / 82.5%
Leakage at TT, tile         107.7 uW            38.9 uW            37.9 uW
Cells changed               none                12,010             12,376
Nets routed again           none                0                  0
=========================== =================== ================== ==================

The last 17 ps of setup bought only 1 uW more, because the 991 registers,
which keep their flavour with the 89 clock cells, now hold 22.3 uW of the
37.9 uW that is left. Leakage is the sum of each cell's unconditional
leakage in the TT Liberty, not the sign-off's power on the workload.

Swaps were 7,218 LVT to RVT, 2,194 SLVT to LVT and 2,964 SLVT to RVT. The
recovery stopped on setup at SS in the curvature unit, as in
tile_vt_eco_01. The sign-off's timing and electrical groups on the
recovered tile are in build/signoff/tile_vt_02, and its whole sign-off has
not been run: DRC on the swapped implant layers, LVS, power, IR, the bench
and the latency goal stay unchecked on this database.
