.. ============================================================================
.. tile_vt_eco_03.rst
.. Vt leakage recovery on the tile at 15 ps of setup
.. ============================================================================

==========================================================
tile_vt_eco_03: Vt recovery of the tile at 15 ps of setup
==========================================================

Recovered to 3 ps of setup at SS (tile_vt_eco_02), the tile's own register
paths missed setup by up to 8.4 ps inside the recovered top's flat timing
(top_vt_eco_01), since they read up to 11.4 ps lower there than in the tile
alone. The tile's floor was raised to 15 ps (project plan, Vt plan), and the
stage was run again on the same closed tile (``7_eco.def`` SHA-256
``e36cbd470204...``) with::

    make handoff THREADS=8 CPUS=0-7

Its log ends with::

    vt_recover: start, setup 71.9 ps at SS, hold 7.8 ps at FF, floors 15.0 and 5.0 ps
    vt_recover: 14681 candidates measured in 254 s, excluded: {clock network} 89 registers 991
    vt_recover: 15077 swaps tried, 12116 cells changed, stopped: {own path} 4756 {setup elsewhere} 153
    vt_recover: 0 swaps undone for limits, 0 limit violations left
    vt_recover: 0 nets on changed pin shapes, 0 of 35605 nets wired otherwise than at the start

=========================== =================== ================== ==================
Figure                      Closed              tile_vt_eco_02     tile_vt_eco_03
=========================== =================== ================== ==================
Setup floor at SS           none                3 ps               15 ps
Setup WNS, func SS          +71.9 ps            +3.0 ps            +15.0 ps
Hold WNS, func and shift FF +7.8 ps             +7.6 ps            +7.7 ps
SLVT / LVT / RVT            18.2 / 31.3 / 50.5% 2.0 / 15.5 / 82.5% 2.0 / 16.8 / 81.2%
Leakage at TT, tile         107.7 uW            37.9 uW            38.5 uW
Cells changed               none                12,376             12,116
Nets routed again           none                0                  0
=========================== =================== ================== ==================

Swaps were 6,964 LVT to RVT, 2,344 SLVT to LVT and 2,808 SLVT to RVT, in
535 s. The 12 ps of setup kept cost 0.6 uW. The recovery stopped on setup in
the chi-square unit's phi terms, the curvature's delay line and its
products; the 991 registers and 89 clock cells, which keep their flavour,
hold 28.5 uW of the 38.5 uW left.

The recovered tile's abstract LEF is byte for byte the closed tile's. Its
GDS and views were written again, each Liberty corner in a session of its
own.
