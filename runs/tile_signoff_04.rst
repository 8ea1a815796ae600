.. ============================================================================
.. tile_signoff_04.rst
.. Whole sign-off of the tile after the seed table change
.. ============================================================================

==================================================
tile_signoff_04: the tile with the 17-bit seed table
==================================================

The seed table's entries were cut to 17 bits (commit b547554), since bit 17
was always zero. Synthesis gave a byte-identical netlist, and the flow of
commit 028169a, which changed the clock tree stage for the top only, rebuilt
the tile's routed ``7_eco.def`` byte for byte (SHA-256
``e36cbd470204...``). One whole run of the sign-off command, with the
figures recorded, on seven cores beside the top's layout::

    taskset -c 8-14 signoff run -j 6 --record signoff/tfp_tile.toml --out build/signoff/tfp_tile

ended in 1,364 s with::

    SIGNOFF PASS tfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The recorded figures equal those of tile_signoff_03, so runs/signoff.csv is
unchanged. The record check itself is not applicable in a recording run.

=========================== ============================
Figure                      Value
=========================== ============================
Setup slack, func, SS       +73.7 ps
Hold slack, func, FF        +7.8 ps
Timed endpoints             18,558, none excepted
Power (workload, TT)        13.572 mW
Bench                       8 of 8 runs, latency 21 cycles
=========================== ============================

The equivalence of the placed netlist to the new RTL was also proved by the
flow's own proof (``make equivalence-tile``, equivalent after 18 s).
