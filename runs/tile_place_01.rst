.. ============================================================================
.. tile_place_01.rst
.. First placement of the fit tile
.. ============================================================================

=============================
tile_place_01: tile placement
=============================

The tile was synthesized (29,306 cells, 4,562 flops), floorplanned at 58%
utilization (core 122.580 x 62.100 um), its flops swapped for scan flops,
given its grid and placed with timing-driven global placement, port buffers,
electrical repair, setup repair to 0 ps of slack, scan stitching into four
chains and detailed placement. Timing is at SS with ideal clocks, 5% derates
and 30 ps of setup uncertainty.

Setup was met, but the reserve of 100 ps that the Vt recovery needs was not.
Of the endpoints, 404 had less than 100 ps of slack, spread over 48 register
groups, all of them multiply and square stages::

    5    27.0 u_curvature.u_rsqrt_2.offset_2
   16    28.0 u_curvature.cross_first
   10    28.7 u_curvature.u_rsqrt_2.square_2
   16    30.5 u_curvature.c_low_product
    7    35.0 u_chi2_cut.theta_squared

(count of endpoints under 100 ps, worst slack in ps, register group)

The worst path starts at a square's mantissa bit with a fan-out of 15 and an
inverter driving 16 loads (slew 140 ps), then runs through seven full
adders. Repair had stopped at 0 ps of slack, so nothing was spent on
reserve. The next run, tile_place_02, asks repair for 100 ps.

====================== ========= =========
Figure                 This run  Next run
====================== ========= =========
Setup WNS at SS        +27.3 ps  +129.3 ps
Cells                  30,108    30,068
Cell area              4,492.5   4,509.2
RVT / LVT / SLVT       65/27/8%  48/33/19%
====================== ========= =========

Clocks were ideal, so skew and tree latency are not in these figures, and
hold was not repaired.
