.. ============================================================================
.. tile_place_02.rst
.. Tile placement with the Vt reserve
.. ============================================================================

====================================
tile_place_02: reserve at placement
====================================

The same netlist as tile_place_01 was placed with the setup repair aiming at
100 ps of slack at SS (``SETUP_MARGIN = 100``), so that every stage carries
the reserve that the later Vt recovery spends on RVT cells.

Repair reached +129.3 ps of worst slack with no violation left. It resized
24,044 cells, 20,782 of them by threshold, and the placed mix came to 48%
RVT, 33% LVT and 19% SLVT, already within the mix that the recovery must
reach (at most 35% SLVT, at least 30% RVT). Cell area grew by 0.4%::

    [INFO RSZ-0094] Found 423 endpoints with setup violations.
    [INFO RSZ-0051] Resized 24044 instances: 2377 up, 0 up match, 885 down, 20782 VT
    [INFO DPL-0009] Utilization: 59.6%

The margin stays in the tile's settings. No RTL change is needed for the
reserve at this stage.

====================== ============= =========
Figure                 tile_place_01 This run
====================== ============= =========
Setup WNS at SS        +27.3 ps      +129.3 ps
Hold WNS at SS         +20.4 ps      +20.4 ps
Cells                  30,108        30,068
RVT / LVT / SLVT       65/27/8%      48/33/19%
====================== ============= =========

The figures rest on ideal clocks. The clock tree's skew and the hold buffers
will take part of the reserve, which is judged again after the tree.
