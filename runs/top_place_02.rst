.. ============================================================================
.. top_place_02.rst
.. Top placement with fenced archive stages
.. ============================================================================

===============================================
top_place_02: fenced archive stages, scan ports
===============================================

The top was placed again with the archive bus stages fenced into the west
and east margins (521 cells each) and with the functional mode's setup check
dropped on the scan ports. Setup was met at SS with ideal clocks, with 0 of
TNS left. The latest paths are now the east archive stage to its pins and
the link lanes::

     22.3 u_archive_east.g_slice[0].data_q[0]  -> arc_out_data[0]
     27.2 u_linker.g_lane[11].u_lane.out_data[24] -> u_linker.g_group[2].u_near.g_entry[0].value[47]
     31.3 u_linker.g_lane[10].u_lane.read_pointer[1] -> u_linker.g_lane[10].u_lane.cand_mask[3]

The link lane's compare path closes only by repair (it was 453 ps short in
synthesis) and holds far less than the 100 ps reserve. It is a candidate
for another pipeline stage in the lane.

The synthesized top has 83,803 cells and 29,778 flops, against the
specification's planned 34,000 cells. Of the flops, about 13,400 are in the
link lanes and 8,200 in the enumerator's group streams. The twelve lanes
alone need more area than the 24 um spine has, so the placer spreads them
into the channels beside it.

====================== ============= =========
Figure                 top_place_01  This run
====================== ============= =========
Setup WNS at SS        -223.9 ps     +22.3 ps
Hold WNS at SS         +19.2 ps      +25.6 ps
Cells                  111,399       113,391
RVT / LVT / SLVT       76/13/11%     77/13/10%
====================== ============= =========

The top is timed by the tile's views from its placed database and by the
SRAM's single typical view, so its figures are estimates. Clocks were ideal.
