.. ============================================================================
.. tile_vt_eco_04.rst
.. Vt recovery of the tile on the open extractor's parasitics
.. ============================================================================

=====================================================================
tile_vt_eco_04: the tile's recovery on the open extractor's parasitics
=====================================================================

The recovery's parasitics now come from the open extractor with each via's
resistance (``flow/extract_rc.tcl``), which writes the sign-off's SPEF
(top_vt_eco_05 gives the cause). The stage ran at commit 6e137b8 on the
closed tile (``7_eco.def`` SHA-256 ``e36cbd470204...``, as before) with::

    make vt-eco-views-tile THREADS=8 CPUS=0-7

Its log::

    extract_rc: 35605 nets of build/tfp_tile/results/7_eco.def written to build/tfp_tile_eco/results/7_eco_rc.spef
    vt_recover: start, setup 75.7 ps at SS, hold 7.8 ps at FF, floors 15.0 and 5.0 ps
    vt_recover: 14681 candidates measured in 213 s, excluded: {clock network} 89 registers 991
    vt_recover: 15284 swaps tried, 12231 cells changed, stopped: {own path} 4551 {setup elsewhere} 134
    vt_recover: 0 swaps undone for limits, 0 limit violations left
    vt_recover: 0 nets on changed pin shapes, 0 of 35605 nets wired otherwise than at the start

=========================== ===================== =====================
Figure                      tile_vt_eco_03        tile_vt_eco_04
=========================== ===================== =====================
Parasitics                  layout tool's         open extractor, vias
Start setup, func SS        +71.9 ps              +75.7 ps
Setup WNS after, func SS    +15.0 ps              +15.0 ps
Hold WNS after, FF          +7.7 ps               +7.6 ps
Cells changed               12,116                12,231
LVT to RVT                  6,964                 7,077
SLVT to LVT                 2,344                 2,235
SLVT to RVT                 2,808                 2,919
SLVT / LVT / RVT            2.0 / 16.8 / 81.2%    2.0 / 16.1 / 81.9%
Leakage at TT, tile         38.5 uW               38.2 uW
Nets routed again           0                     0
=========================== ===================== =====================

The sign-off read the closed tile at +73.7 ps (signoff_make_01). The recovery
ran 455 s and stopped on setup in the curvature unit's products and squares
and in the kink unit's product. The recovered ``8_vt_eco.def`` has SHA-256
``0787eb2b8b1e...``. Its views were written from the open extractor's SPEF
of that DEF.

A whole sign-off run of this tile (``signoff run signoff/tfp_tile_eco.toml``
on cores 8 to 14, not recorded) ended::

    SIGNOFF PASS tfp_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

with setup +13.7 ps at SS, hold +7.6 ps at FF and 13.193 mW. The sign-off
thus reads the tile's worst path 1.3 ps below the recovery's floor.
