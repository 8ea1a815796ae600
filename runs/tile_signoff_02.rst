.. ============================================================================
.. tile_signoff_02.rst
.. Whole sign-off of the routed tile
.. ============================================================================

==========================================
tile_signoff_02: whole sign-off of the tile
==========================================

The routed tile of tile_route_01 (database ``7_eco.def``, commit 6dee28e)
was given one whole run of the sign-off command,
``signoff run signoff/tfp_tile.toml``, after the record of tile_signoff_01
had been written. Every check passed or had nothing to judge, and the
verdict line reads::

    SIGNOFF PASS tfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The main figures of the run are given below.

=========================== ===================
Figure                      Value
=========================== ===================
Setup slack, worst          +73.7 ps
Hold slack, worst           +7.8 ps
Synthesized cells           29,306
Cell area                   4,731 um2
Core area                   7,612.2 um2
Wire length                 117,510 um
Power (workload, TT)        13.57 mW
Tile latency                21 cycles
=========================== ===================

The notes of the run that limit what it shows are these:

- DRC ran on 36 of the die's 91 windows, and 13,030 markers in 11 rules
  that stock blocks break too were not judged.
- ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted.
- In the RTL comparison 891 of 13,762 compare points rest on 20,000 random
  cycles, not on a proof.
- One mutant survives, ``u_chi2_cut.rounded[7]`` stuck at 1 in the
  saturation compare, which only bits 22 to 16 decide.
- Static IR drop was taken with ideal supplies over the tile's M6 pins.

The setup slack of +73.7 ps is on the path from ``iss_first`` to the input
stage's clock gate, under the 100 ps that the specification keeps before the
Vt recovery. That reserve is a target of the specification, not a limit of
the sign-off, and it stays open.
