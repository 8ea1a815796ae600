.. ============================================================================
.. top_route_03.rst
.. Top routed with the macros' views, five builds to a clean route
.. ============================================================================

=====================================================
top_route_03: top routed with every view in repair
=====================================================

top_route_02 had stopped at global routing, which overflowed after repair
buffered 25,637 nets into and over the tiles. Five builds from synthesis to
GDS followed, each at eight threads on eight cores, with one fix each. The
last (build 5, commit 5d0defc) routed clean. Its sign-off found the scan
enable tree over its slew limit, which top_eco_01 repairs in the ECO stage.

1 Repair into the tiles
=======================

The router's repair also buffers against crosstalk on nets into and over
hardened blocks, and on resets, which no limit of the specification asks
for::

    [INFO RSZ-9972] Found 18644 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 27739 buffers in 25637 nets.

These cures are turned off for the top (tools/tools.mk). Repair after
global routing then buffered 18 nets, and the routes fit (build 1). The
setup misses of build 1 (-26.5 ps at SS) were all archive inputs into the
west stage, whose registers the tree clocked 114 ps before the mean, and
which carried seven hold buffers each.

2 Clock tree
============

Build 1 still tapped each tile's clock pin from an inner net of the built
tree. Each tap added the pin's 10.4 fF and up to 76 um of wire to that net,
and four tiles shared one net, so every register below such a net was
clocked late: the port registers of ``clk`` spread from 643 to 813 ps
against a mean of 671 ps at SS (143 ps late of it). From build 2 on the
tree builder takes the tiles' clock pins as sinks and balances them by the
insertion delay of their views (208 ps at SS). Their pins are clocked 466
to 496 ps, and the port registers lie within 45 ps late and 18 ps early of
their mean after the tree.

3 Detailed routing
==================

Builds 2 to 4 did not close detailed routing, always beside the east
archive fence, where the channel between tile rows 0 and 1 enters the
margin strip (x = 285 to 288 um, y = 173 to 183 um).

======= ================================================= ==================
Build   Change                                             Router violations
======= ================================================= ==================
2       tiles on the tree builder                          1,751
3       port buffers fenced at their pins, time limit      30
4       a second call that goes on from the wires          8
5       first 3 um of each strip beside a channel kept     0
        free of cells
======= ================================================= ==================

In build 2, 196 output buffers of ``arc_out_data`` stood at that channel
mouth, west of the fence, so each of those bits crossed into the fence
twice. The buffers of every fenced port now join their fence at their pins
(1,289 buffers). The remaining knot lay under the channel's supply straps,
whose via stacks narrow the mouth, with cells placed right at the strip's
edge. Soft placement blockages over the first 3 um of each margin strip
beside each of the five channels left the wires room to turn, and the route
closed in 28 s::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO LPN-0001] detailed_route: wall 28.27 s, cpu 129.58 s, peak 2989 MB

4 Results
=========

The figures of the flow at each stage of build 5 are given below, from its
own extraction at SS and FF in one session.

==================== ========== ========== ==========
Figure               Clock tree Route      ECO
==================== ========== ========== ==========
Cells                68,268     71,176     74,766
Setup WNS at SS      +4.7 ps    +36.3 ps   +36.4 ps
Hold WNS at FF       +10.0 ps   +0.8 ps    +5.0 ps
Limit violations     0          0          0
RVT / LVT / SLVT     82/11/7 %  78/11/11 % 80/11/9 %
==================== ========== ========== ==========

The ECO stage added 3,590 cells, mostly hold buffers to a 5 ps margin at
FF. The routed top has 1,162,287 um of wire. Flat timing with every tile's
gates and wires (make flat-timing) and the port register clocks (make
port-clocks-top) on this database gave:

========== ====== ========= ========= ===========================
Mode       Corner Setup WNS Hold WNS  Port registers of ``clk``
========== ====== ========= ========= ===========================
func       SS     +38.6 ps  +9.3 ps   616.9 to 692.2 ps, 40.1 ps
                                      from their mean
func       FF     +214.1 ps +3.4 ps   353.6 to 395.3 ps, 22.1 ps
shift      SS     +3766 ps  +9.3 ps
shift      FF     +3933 ps  +3.4 ps
========== ====== ========= ========= ===========================

TNS is 0 in every run. The tiles' clock pins arrive at 466 to 496 ps at SS
and the SRAMs' at 559 to 805 ps. The SRAMs' paths rest on their single
typical view.
