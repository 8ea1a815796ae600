.. ============================================================================
.. tile_signoff_03.rst
.. Whole sign-off of the rebuilt tile, with its outline as goals
.. ============================================================================

==================================================
tile_signoff_03: whole sign-off of the rebuilt tile
==================================================

The tile was rebuilt from synthesis to views in an empty build folder
(``make gds-top THREADS=8 CPUS=0-7``, which builds the tile's views first),
from the flow of commit 80b58a1. Its routed ``7_eco.def`` and its
``final.gds`` came out byte for byte equal to those of tile_signoff_02
(SHA-256 ``e36cbd470204...`` and ``8faa4b387def...``). The configuration now
holds the die's width and height as goals, fixed at RTL freeze. One whole
run of the sign-off command, on seven cores beside the top's ECO checks::

    taskset -c 8-14 signoff run -j 7 signoff/tfp_tile.toml

ended in 1,067 s with::

    SIGNOFF PASS tfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=========================== ============================
Figure                      Value
=========================== ============================
Die                         123.66 x 63.18 um (7,812.84 um2)
Setup slack, func, SS       +73.7 ps
Hold slack, func, FF        +7.8 ps (+23.6 ps at SS)
Placed cells                31,871
Cell area, utilization      4,731.0 um2, 62.5% of the core
Wire length, router         117,513 um, 0 violations
Power (workload, TT)        13.57 mW, 0.074 mW of it leakage
Static IR drop              0.30% (2.1 mV)
Lines, branches             98.3%, 98.8%
Mutants caught              96.7% (29 of 30)
Tile latency                21 cycles (at most 36)
=========================== ============================

The goals item of the report::

    PASS  goals        5 of 5 items passed
        die_width_um/min   123.66 (at least 123.66)
        die_height_um/max  63.18 (at most 63.181)

The notes that limit what the run shows are those of tile_signoff_02: DRC
ran on 36 of the die's 91 windows, and 13,030 markers in 11 rules that stock
blocks break too were not judged; the GDS's metal was traced to the cells'
pins for LVS, since ASAP7 has no LVS deck; 891 of 13,762 compare points of
the RTL comparison rest on 20,000 random cycles; the mutant
``u_chi2_cut.rounded[7]`` stuck at 1 survives; and the static IR drop was
taken with ideal supplies on the tile's M6 pins. The setup slack stays under
the 100 ps reserve of the specification before the Vt recovery.
