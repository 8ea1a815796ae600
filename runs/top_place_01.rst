.. ============================================================================
.. top_place_01.rst
.. First placement of the processor top
.. ============================================================================

============================
top_place_01: top placement
============================

The top was synthesized with the tile as a black box (83,460 cells, 29,746
flops), given the die of 299.484 x 575.640 um with the twelve tiles and the
eight SRAMs placed by the floorplan, and placed as the tile was. The tiles
were timed by the views of the placed tile.

Setup failed by 223.9 ps, with 515 endpoints below 0 ps. By register group
(count, worst slack in ps)::

     23   -223.9 scan_out
    363   -195.8 arc_out_data
     16   -181.7 u_tile (scan_in of the tiles)
     70    -79.3 u_linker.g_lane
     26    -75.6 u_linker.g_group
      5    -57.6 u_archive_west.g_slice

The scan paths run from a tile's scan_out straight to a top scan pin, or
from a pin to a tile's scan_in, across up to 480 um of wire with the 550 ps
port budget on top. They carry data only in shift mode, but the tiles'
timing views cannot show that a low ``scan_en`` blocks their scan inputs.
The functional mode now drops setup (not hold) on the scan ports, with the
reason written above the exception.

The archive bus stages were placed where the placer pulled them, up to
12 buffers from their pins. They are now fenced into the margin strips
beside the array, next to their pins.

The link lanes' read pointer to candidate mask path was 388 ps short in
synthesis, before any repair::

    u_linker.g_lane[4].u_lane.read_pointer[2]  -> INVx1, fan-out 34 (449 ps slew)
      -> BUFx4, fan-out 42 -> ... -> FAx1 -> FAx1 -> ... -> cand_mask[1]
    slack -387.7 ps

It is a queue read at a pointer followed by the curvature window compare in
one cycle, which only heavy repair closes.

====================== ========= ===============
Figure                 This run  top_place_02
====================== ========= ===============
Setup WNS at SS        -223.9 ps +22.3 ps
Setup TNS at SS        -38.5 ns  0
Cells                  111,399   113,391
====================== ========= ===============

Between the runs the RTL gained 32 flops, so the figures of top_place_02 are
not from the same netlist.
