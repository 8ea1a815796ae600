.. ============================================================================
.. top_place_03.rst
.. Top placement with the archive stages beside their pins
.. ============================================================================

===============================================
top_place_03: archive stages beside their pins
===============================================

In top_place_02 the archive stages were fenced into the whole height of
their margin strips. With the RTL of a later commit the east stage came out
up to 215 um from its pins, six buffers away, and missed the 550 ps output
budget::

    u_archive_east.g_slice[0].data_q[9]  at y = 13.5 um
    arc_out_data[9]                      at y = 228.0 um
    slack -1.3 ps, -28.7 ps on arc_out_data[48]

Density spreading drew the 521 cells of each stage along the whole strip,
while the 513 pins of each side span only 49 um. The fence of each stage now
covers the margin strip over its pins' extent and 12 um beyond (west 287.3
to 360.5 um, east 215.1 to 288.3 um), and the bus crosses the die between
the stages, which have the whole cycle. The archive paths then met timing,
with +110.1 ps to the output pins, +29.3 ps between the stages and
+232.9 ps from the input pins.

The paths left failing lie in the RTL and move with each placement::

    -54.5 u_linker.g_lane[7].u_lane.out_data[24] -> u_linker.g_group[1].u_near.g_entry[0].value[47]
    -37.3 u_core_reset_sync.stage2               -> trk_valid
    -16.3 u_linker.g_lane[4].u_lane.read_pointer[2] -> u_linker.g_lane[4].u_lane.cand_valid
    -11.6 u_core_reset_sync.stage2               -> hit_ready

The synchronized core reset masks the valid and ready outputs on both sides
of the die from the one synchronizer at the south edge, in the same cycle. A
registered copy of the reset near each port would give these paths a cycle
of their own. The link lanes' compare path and the lane-to-group merge cross
lanes that the placer spreads beyond the spine, since twelve lanes of about
1,100 flops each need more area than the 24 um spine offers.

====================== ============= =========
Figure                 top_place_02  This run
====================== ============= =========
Setup WNS at SS        +22.3 ps      -54.5 ps
Setup TNS at SS        0             -0.31 ns
Worst archive path     +22.3 ps      +29.3 ps
Cells                  113,391       112,692
====================== ============= =========

The two runs differ in their RTL as well as in the fences. The top's figures
rest on the tile's views and the SRAM's typical view, with ideal clocks.
