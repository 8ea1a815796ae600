.. ============================================================================
.. top_route_01.rst
.. Clock tree, routing, ECO and GDS of the top
.. ============================================================================

=======================================
top_route_01: clock tree to routed top
=======================================

The top was taken from placement through the new stages ``cts-top``,
``route-top``, ``eco-top`` and ``gds-top``, which run the tile's scripts with
the top's settings from ``tfp_top.mk``, at eight threads pinned to eight
cores. It was placed again first, on the views of the routed tile, and the
placement then changed twice for routing (section 2). The stages from the
clock tree to the GDS took about five minutes.

1 Clock tree
============

The first tree was built over every sink of ``clk``, the tiles' clock pins
included. The builder gave the tiles no allowance for their own insertion
delay, which their slow views state as about 208 ps::

    u_tile[0]/clk     693.8 ps   (top registers 647 ps mean, SS)
    u_tile[4]/clk     669.7 ps

The tiles' registers were therefore clocked about 230 ps after the top's.
The tree is now built over the top's registers alone. The tiles' and the
SRAMs' clock pins are taken off its net before the tree and joined to it
afterwards, each tile to the buffer net of its own clock whose late arrival
comes closest to the registers' mean less the view's insertion delay (within
80 um), and each SRAM to the leaf net of the nearest register of its own
clock net. A first version of the tap search looked at every clock net and
joined tiles to ``axi_clk`` and to gated branches, so it now follows only
the buffers grown from the pin's own net. The trunk runs from the clock pin
up the spine (first buffers at x = 164.8, 156.5, 146.2 and 142.6 um, the
spine spanning 137.7 to 161.8 um).

The tree of ``clk`` has 1,941 RVT buffers and 645 to 716 ps of insertion
delay at SS, that of ``axi_clk`` 40 buffers and 256 to 261 ps. The arrivals
at the routed top's clock pins are given below, late at SS and early at FF,
with the tiles' target of 464 ps at SS.

======================== ================== ================
Pins                     SS late (ps)       FF early (ps)
======================== ================== ================
Port registers, clk      648 / 672 / 741    318 / 331 / 356
Port registers, axi_clk  251 / 262 / 271    121 / 124 / 127
Tiles 3 to 7             436 to 447         215 to 221
Tiles 0, 1, 2, 8, 9      493 to 511         245 to 255
Tiles 10, 11             574, 596           281, 292
SRAMs                    531 to 673         264 to 332
======================== ================== ================

The port registers of ``clk`` lie within 69 ps of their mean late and 25 ps
early. The latest are the archive stages in the margin fences, which the
padding of section 2 spreads over 220 um of edge each.

2 Global routing
================

The stage stops when global routing overflows, and it did so three times
before a clean route. Each failure was read from the congestion report,
counted by position in 25 um squares. The attempts are given below.

=== ================================================== =============================== ================
Try Change                                             Global route                    Hot spot (um)
=== ================================================== =============================== ================
1   none (pins two tracks apart, 25% held back)        9,140 edges over, failed        (283, 260) 391%
2   pins eight tracks apart                            3,766 tracks over the reserve   (11, 324) 145%
3   routability-driven placement, tiles on tracks      3,946 edges over, failed        (11, 328) 154%
4   10% held back, no routability placement            1,680 edges over, failed        (11, 330) 156%
5   archive cells padded by 64 sites each side         66 tracks over the reserve      (285, 179) 122%
=== ================================================== =============================== ================

The first route crowded the east and west margins beside the archive pins,
whose 513 pins of each edge were packed into 49 um. With the pins eight
tracks apart the fences grew to 220 um, but the hot spot moved to the
mouths of the channels beside them. The tiles block M2 to M6 and M7 runs
vertically, so every horizontal wire crosses the array in the five 11.88 um
channels or the bands. The placer had packed each archive stage into the
end of its fence nearest the other stage (west near y = 300 um, east near
y = 280 um), so all 512 wires of the bus took the one channel there. The
second try also routed, but the clock nets of those fences took detours,
the archive registers' clock came 240 ps late at FF, and repair left hold
at -127 ps. Routability-driven placement and a smaller reserve did not move
the hot spot. Padding every archive cell by 64 sites (3.5 um) each side
fills each fence along its pins, so the wires spread over the two or three
channels beside each stage. Global routing then ended 66 tracks over the
10% reserve on 64 gcell edges, each with free tracks left, and no edge over
its capacity::

    M2    8.80%   M3   18.45%   M4   17.92%
    M5   16.65%   M6   16.50%   M7    8.95%   total 14.07%

The second try's detailed route stopped at once with DRT-0073 on 4,170 tile
pins, because the tiles stood 0.036 um off the top's M4 tracks. The
floorplan now puts each tile on a whole number of its pin layer's track
pitches.

3 Detailed routing and ECO
==========================

Repair on global routes added 3,262 hold buffers and left setup at +13.9 ps
and hold at +10 ps. Detailed routing ended clean in its seventh
optimization iteration, from 8,529 violations after the first. On extracted wires setup held +30.5 ps and
hold +0.2 ps at FF, so the ECO round repaired hold to 5 ps: 3,487 cells new,
resized or moved, 1,464 nets routed again, clean. The GDS was merged with
the tile's GDS, and the SRAM's cell stays empty, since the kit has no drawn
layout for it (289 cells).

The figures of each stage are given below.

==================== ============= ============= ============= =============
Figure               Clock tree    Global route  Routed        ECO
==================== ============= ============= ============= =============
Setup WNS at SS      +9.5 ps       +13.9 ps      +30.5 ps      +29.6 ps
Setup TNS at SS      0             0             0             0
Hold WNS at SS       +21.0 ps      +21.3 ps      +4.5 ps       +20.8 ps
Setup WNS at FF      +200.7 ps     +197.4 ps     +223.7 ps     +223.7 ps
Hold WNS at FF       +8.8 ps       +10.0 ps      +0.2 ps       +7.1 ps
Cells                66,579        69,507        69,507        72,130
RVT / LVT / SLVT     82 / 13 / 5%  84 / 10 / 6%  84 / 10 / 6%  85 / 10 / 6%
Router violations    --            --            0             0
==================== ============= ============= ============= =============

The global route column gives the figures after its repair. The placement
was 63,407 cells at +62.9 ps ideal setup. The final netlist holds 14,498
hold buffers, most of them on the paths into the enumerator (5,663) and the
linker (3,134), and 1,981 clock buffers.

4 Open
======

The repair stages of this run read no timing view of the tiles or the
SRAMs, so the flow's figures above leave out every path into or out of a
macro and the tiles' pin limits. The sign-off found those paths failing
(top_signoff_01), and top_route_02 records the fix and the route that then
overflows. The rest of this section holds for the paths that were timed.

The port registers of ``clk`` spread 69 ps late at SS, more than the
sign-off's 30 ps, because the archive fences lie at the die's edges. The
``axi_clk`` tree arrives about 410 ps before that of ``clk`` at SS, which
the hold repair pays for on the crossings, and the integration notes' bounds
on the two clocks at the pins have not been derived again. Tiles 10 and 11
are clocked 110 to 130 ps after their target at SS, because no tree net in
reach arrives earlier. The hold buffers are about a fifth of the cells. The
sign-off of the routed top is recorded in top_signoff_01.
