.. ============================================================================
.. top_ir_01.rst
.. The top's static IR drop, and a trial mesh at half the pitch
.. ============================================================================

=======================================================
top_ir_01: the top's static drop and a denser mesh trial
=======================================================

1 The miss
==========

The whole sign-off of the top (top_signoff_02) found the static drop over
the specification's 2.5% on both rails, with the supply fed at the bump
positions of the integration notes (five points along 16 um of each bump's
M9 strap)::

    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.2969 % (at most 2.5), 23.1 mV at load_slew2926 (11.745, 348.03)
        fail drop/VSS: 2.5813 % (at most 2.5), 18.1 mV at rebuffer10934 (11.772, 287.28)

The voltages that the run wrote for every cell's VDD pin were binned into
25 um squares, and the power that it gave each cell was summed in the same
squares (a script on the run's output, not kept). The drop is 4 to 9 mV over
the tile array and 12 to 23 mV all along the west margin strip from
y = 250 to 475 um, where the archive input stage is fenced and where the
archive bus starts its way across the die. The strip draws 0.6 to 0.9 mW in
a 25 um square there, most of it in the repair buffers (``load_slew*``) of
the bus, and it lies 21 to 32 um west of the first VDD bump column
(x = 32.68 um). The east strip, 17 um from the last VDD column, drops 9 to
11 mV at a lower load. The south band between the SRAM pairs near the spine
reaches 19 mV at (144.5, 47.3 um), 12 um from a bump column.

2 Trial: the mesh at half the pitch
===================================

Since signals end on M7, the M8 and M9 straps can be made denser without
touching the routing. ``make grid-trial-top`` takes up the routed top's
grid and builds it again as the flow does, with the M8 and M9 straps at
12.5 um in place of 25 (flow/grid_trial.tcl). The M7 straps are unchanged
(56 of 0.544 um); the M7 to M8 vias double to 2,576 and the M9 straps to
24. The bumps stay on straps of their own net.

Built at the same pitch in the power grid stage instead, the mesh changed
the clock tree's repair and the top came out of routing 76.5 ps short at
SS, so the trial is applied to the routed database.

The trial's ``7_grid_trial.def`` (SHA-256 ``13359f18c4d35c17...``, the same
from ``make grid-trial-top THREADS=8 CPUS=0-7`` at the commit that adds the
target, after the whole flow had been rebuilt with an equal ``7_eco.def``,
``4348f7d3c5c7...``) was copied over the routed ``7_eco.def`` in a separate
checkout and build folder, streamed to GDS, and given the drop check alone::

    signoff run -j 8 signoff/tfp_top.toml --only ir --out build/signoff/regrid_ir
    FAIL  ir           1 of 2 items passed, 1726 s
        fail drop/VDD: 2.7169 % (at most 2.5), 19 mV at clkbuf_leaf_8_clk (144.504, 47.25)
        pass drop/VSS: 2.4339 % (at most 2.5), 17 mV at rebuffer10934 (11.772, 287.28)

The west strip's worst VDD drop fell from 23.1 to 17.7 mV, and VSS from
18.1 to 17.0 mV, while the south band between the SRAMs stayed at 19.0 mV.
A denser mesh is therefore not enough: the straps below it (M5 to M7 at
10.8 um) bind in the strip and between the SRAMs, where cells draw more
than in the rest of the top. The trial's GDS was not given DRC, LVS or
the routing check, and it is not the flow's layout.

3 Open
======

The drop stays open in signoff/pending. The next layout should thicken the
lower straps in the margin strips and the south band (a closer M5 to M7
pitch there), spread the archive bus's repair buffers along the strip, and
then keep the 12.5 um mesh, before a whole sign-off of the result.
