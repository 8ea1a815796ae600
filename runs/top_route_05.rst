.. ============================================================================
.. top_route_05.rst
.. The top rebuilt with its new clock structure and scan order
.. ============================================================================

====================================================================
top_route_05: the top from its clock tree stage on, release 1.1 flow
====================================================================

The top was rebuilt from its placed database, which equals release 1.0's,
by the flow of commit faaf6f8 at ``THREADS=8 CPUS=0-7``. The tile, closed
and recovered, came out byte for byte as in release 1.0 (``7_eco.def``
``e36cbd470204...``, ``8_vt_eco.def`` ``0787eb2b8b1e...``). The top's
``7_eco.def`` has SHA-256 ``e047064da0ad...``. The clock structure is
described in the project plan (clock tree and routing); the trials that
led to it are in top_cts_01.

1 Stages
========

The flow's timer gives the figures below, on estimated wires at the clock
tree stage and on extracted wires after routing and the ECO stage.

====================================== ============ ============ ============
Figure                                 Clock tree   Routed       ECO stage
====================================== ============ ============ ============
Setup WNS at SS                        -3.3 ps      -13.4 ps     +11.1 ps
Hold WNS at FF                         +10.1 ps     -0.8 ps      +8.9 ps
Clock slew at TT, worst sink           60.7 ps      --           41.0 ps
Limit violations                       0            70           0
Router violations                      --           0            0
====================================== ============ ============ ============

The ECO stage aims at 15 ps of setup: its repairs time global routes, and
the archive input paths read up to 8 ps slower once extracted. Aimed at
5 ps, it ended at -3.3 ps on ``arc_in_data[238]``, whose path carries nine
hold buffers. At 15 ps it took eight hold buffers out of paths short of
setup and changed 1,219 cells.

2 Clock structure
=================

The trunk's report after the ECO stage gives the arrivals below, in ps,
late at SS and early at FF, each with the 5% derate.

==================================== ======================= =====================
Pins                                 SS                      FF
==================================== ======================= =====================
Taps (south, middle, north)          355.6, 357.9, 352.3     188.6, 190.2, 187.5
Largest tap difference               5.6                     2.7
Tiles' clock pins                    431.4 to 446.0          224.7 to 233.5
Top's ``clk`` registers (16,074)     634.3 to 689.4, mean    304.6 to 348.4, mean
                                     658.3                   320.7
==================================== ======================= =====================

The south band's root took ten buffers ahead of it, and the margin and
channel roots zero to three, to meet the 664 ps mean of the registers
below the taps at the clock tree stage. ``axi_clk`` took 24 ``BUFx12f`` at
its root: its 114 crossing registers stand 32.3 ps after their 212 ``clk``
partners at FF and 72 ps after them at SS. The clk registers that receive
data from ``axi_clk`` (196 endpoints) outnumber the reverse (16), so
``axi_clk`` is the later clock. ``make clock-relation`` gives the worst
pairs: hold +34.2 ps at FF from ``axi_clk`` to ``clk`` and +73.5 ps from
``clk`` to ``axi_clk``.

The SRAMs' clock buffers hang 68 to 83 ps ahead of the registers beside
them at SS, against the 40 ps asked, since one level higher in the tree
is the next step. Their inputs now carry 4 hold buffers, against 1,521.

3 Scan order
============

After the tree, the chains keep their lengths (seven of 2,288 flops on
``clk`` and one of 265 on ``axi_clk``) and follow the tree. The clock tree
stage's scan order report is summed up below.

================================== =========== ========== ===========
Links                              As stitched Reordered  With latches
================================== =========== ========== ===========
Inside one leaf net                3,781       14,071     14,071
Between leaf nets                  12,492      2,202      2,202
Under 10 ps of hold slack          3,361       58         0
Worst hold slack                   -76.3 ps    -20.7 ps   +10.1 ps
Chain wire                         48.1 mm     57.6 mm    57.6 mm
================================== =========== ========== ===========

58 lock-up latches were added, 4 of them on links inside one leaf net.
After the ECO stage, 113 of 16,273 links carry a hold buffer (113
buffers), against 6,795 links and 9,416 buffers in release 1.0, and 2
links stand under the 10 ps margin, at +8.9 ps.

4 Cells
=======

``make cell-breakdown`` counts the top's own cells after the ECO stage as
given below, with release 1.0's ECO stage beside them.

============================ ============ ============
Kind                         Release 1.0  This run
============================ ============ ============
Clock tree                   2,034        3,585
Clock gates and their copies 468          1,050
Scan lock-up latches         0            58
Hold buffers                 16,443       7,881
Own cells                    71,305       65,564
Own area                     11,503.4 um2 12,040.2 um2
============================ ============ ============

The hold buffers fall into these groups: 5,332 after the input ports
(2,734 in release 1.0), 1,299 on ``clk`` paths (842), 604 on paths that
start at ``clk`` registers and ports, 154 after the tiles' outputs (548),
244 on paths between the two clocks (1,155, of them 1,087 from ``axi_clk``
to ``clk``),
111 on scan links (9,322) and 4 at the SRAM inputs (1,521). The input
ports' buffers grew since the archive input registers are the latest port
registers at FF, up to 376 ps against the ports' mean of 357 ps
(``make port-clocks-top``).

The clock cells grew by 1,551 and 574 um2 and the gate copies add 408 um2,
more than the 699 um2 that the hold buffers gave back, so the top's own
area grew by 4.7%.

5 Checks
========

``make check-floorplan`` passed on the ECO stage's layout with all eight
chains traced through their latches, ``make scan-sim-top`` shifted every
chain of the routed netlist, and ``make port-clocks-top`` read the port
registers within 29.7 ps of their mean at FF. ``scripts/check_clock_targets.py``
failed when its cell breakdown was cut short and when given a hold buffer
bound of 5,000, and passed on this run. The sign-off's own figures come
from the whole runs of ``make signoff``.
