.. ============================================================================
.. signoff_make_01.rst
.. One make signoff of both closed levels from a clean checkout
.. ============================================================================

=====================================================================
signoff_make_01: both closed levels signed off by one make signoff
=====================================================================

A clean clone of commit 370c50c, with an empty build folder and the
pending list empty, ran the project's sign-off target once::

    make signoff

It rebuilt both levels from synthesis to GDS and the tile's views, ran the
sign-off command on each level with ``--record``, and ran every own check.
Every step passed, and the run took 7,019 s of wall time (1 h 57 min). The
figures recorded by the run are committed in runs/signoff.csv. The layouts
came out byte for byte as those of top_route_04 and tile_signoff_04
(``7_eco.def`` SHA-256 ``092725c99e3f...`` for the top, ``e36cbd470204...``
for the tile; top GDS ``7b99d2aa7e1a...``).

1 Steps
=======

The target's summary, with each step's time (the own checks ran on core 14
beside the top's sign-off, the tile's sign-off on cores 8 to 14 beside the
top's layout)::

    PASS  tile-layout         75 s
    PASS  top-layout         449 s
    PASS  tile-signoff       646 s
    PASS  floorplan            5 s
    PASS  scan-tile            2 s
    PASS  scan-top            11 s
    PASS  xcheck               1 s
    PASS  port-clocks         20 s
    PASS  flat-timing        175 s
    PASS  clock-relation      14 s
    PASS  vt-shares            7 s
    PASS  top-signoff       6298 s
    signoff: wall time 7019 s

The verdict lines::

    SIGNOFF PASS tfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2 Figures of the top
====================

=========================== ===================================================================
Check                       Figure
=========================== ===================================================================
slack                       setup +19.1 ps at SS (``arc_in_data[129]`` into the west archive
                            stage), hold +7.9 ps at FF; 36 of 36 items
clocks                      clock slew 41.6 ps at TT against 60; port register skew from the
                            mean 46.7 ps at SS, 41.5 ps at TT, 42.4 ps at FF against 50
ir                          VDD 1.23% (8.61 mV), VSS 1.23% (8.63 mV) against 2.5%
power                       243.6 mW at TT on the workload
bench                       16 of 16 runs; 11.534 G fits/s sustained, 11.22 end to end
mutants                     caught 29 of 30 and 20 of 20; survivor ``u_sram[1].ce`` stuck at 1
exceptions                  10 exceptions, 6,394 excepted endpoints
drc                         348 of the 1,740 windows; 268,249 markers in 15 stock rules not judged
lvs                         metal traced to the cells' pins; the SRAMs and the tiles taken as
                            their LEF pins
routing                     0 opens, 0 shorts, 0 violations
levels, goals               the tile's report says PASS; die 299.484 x 575.640 um, fit rate
=========================== ===================================================================

The port register skew reads 46.7 ps at SS in sign-off, against 38.7 ps in
the project's own port clock check, which measures from the mean of the
port registers alone. The margin to the 50 ps limit is thin.

3 Where the time went
=====================

The top's sign-off ran its checks eight at a time on fourteen cores. Its
longest checks were routing (6,286 s), ir (5,952 s) and the group that
waits for the exception audits (clocks, sdc, constrained and exceptions,
5,446 to 5,449 s); the audits themselves run on one thread each. The top's
sign-off started 721 s into the run, once the tile's had passed. The run took 7,019 s against the 11,935 s of top_signoff_02, on a
machine on which the top's layout also took 449 s against about 25 minutes
before, so the gain is mostly the machine's.
