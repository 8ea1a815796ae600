.. ============================================================================
.. tile_eco_signoff_01.rst
.. Whole sign-off of the recovered tile
.. ============================================================================

=====================================================
tile_eco_signoff_01: whole sign-off of the tile ECO
=====================================================

The tile recovered to 15 ps (tile_vt_eco_03; ``8_vt_eco.def`` SHA-256
``7219fc4aef95...``, GDS ``8968612955b5...``, start ``7_eco.def``
``e36cbd470204...``) was given one whole run of the sign-off command, with
the flow of commit e1be20f, and its figures recorded in runs/signoff.csv::

    taskset -c 8-14 signoff run -j 6 --record signoff/tfp_tile_eco.toml --out build/signoff/tfp_tile_eco

It took 551 s. The verdict line::

    SIGNOFF PASS tfp_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

============ =========================================================================
Check        Figure
============ =========================================================================
frozen       7 of 7 items: ports, logic, placement, clock tree, pins, pin order and
             outline kept; 12,116 cells resized, none added, removed or moved, no net
             rerouted
slack        setup +17.6 ps at SS (``iss_first`` to ``point_a[16]``), hold +7.7 ps at
             FF
clocks       clock slew 34.4 ps at TT; port register skew 5.1 ps
ir           VDD 0.29%, VSS 0.30% against 0.5%
power        13.2 mW at TT on the latency run (13.6 mW closed), 33.8 uW of it leakage
bench        8 of 8 runs; tile latency 21 cycles
goals        latency 21 cycles (equal to the closed tile's), die 123.66 x 63.18 um
drc, lvs     passed, on the swapped implant layers too; LVS traced to cell pins
mutants      29 of 30 and 20 of 20 caught (the RTL is the closed tile's)
============ =========================================================================

The sign-off's leakage of 33.8 uW is that of the cells' states on the
latency run; the recovery's 38.5 uW is the mean over input states from the
TT Liberty (project plan, Vt recovery).
