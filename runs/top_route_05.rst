.. ============================================================================
.. top_route_05.rst
.. The top rebuilt with its new clock structure and scan order
.. ============================================================================

====================================================================
top_route_05: the top from its clock tree stage on, release 1.1 flow
====================================================================

The top was rebuilt from its placed database, which equals release 1.0's,
by the flow of commit c9c5bab at ``THREADS=8 CPUS=0-7``. The tile, closed
and recovered, came out byte for byte as in release 1.0 (``7_eco.def``
``e36cbd470204...``, ``8_vt_eco.def`` ``0787eb2b8b1e...``). The top's
``7_eco.def`` has SHA-256 ``7f03d92be32a...``. The clock structure is
described in the project plan (clock tree and routing); the trials that
led to it are in top_cts_01.

1 Stages
========

The flow's timer gives the figures below, on estimated wires at the clock
tree stage and on extracted wires after routing and the ECO stage.

====================================== ============ ============ ============
Figure                                 Clock tree   Routed       ECO stage
====================================== ============ ============ ============
Setup WNS at SS                        -3.3 ps      -12.3 ps     +12.9 ps
Hold WNS at FF                         +10.1 ps     +8.9 ps      +8.9 ps
Clock slew at TT, worst sink           60.7 ps      --           40.0 ps
Limit violations                       0            70           0
Router violations                      --           0            0
====================================== ============ ============ ============

The ECO stage aims at 15 ps of setup, since its repairs time global routes
and the archive input paths read up to 8 ps slower once extracted. Aimed
at 5 ps, it ended at -3.3 ps on ``arc_in_data[238]``, whose path carries
nine hold buffers. Each stage reads the constraints again once its
parasitics are in, since the port budgets count from the register that
the constraints pick at the clock's mean arrival when they are read. The
first build of this flow read them before the wires, and its ECO stage
read +11.1 ps of setup where the same database read -64.3 ps with the
constraints read on its extracted wires, as the sign-off reads them. Read
on the wires, this run's ECO stage took five hold buffers out of paths
short of setup and changed 72 cells.

2 Clock structure
=================

The trunk's report after the ECO stage gives the arrivals below, in ps,
late at SS and early at FF, each with the 5% derate.

==================================== ======================= =====================
Pins                                 SS                      FF
==================================== ======================= =====================
Taps (south, middle, north)          347.0, 355.6, 347.5     182.6, 187.8, 183.7
Largest tap difference               8.6                     5.3
Tiles' clock pins                    427.3 to 443.9          221.2 to 231.2
Top's ``clk`` registers (16,074)     624.5 to 690.0, mean    301.3 to 342.1, mean
                                     653.0                   316.9
==================================== ======================= =====================

The south band's root took ten buffers ahead of it, and the margin and
channel roots zero to three, to meet the 664 ps mean of the registers
below the taps at the clock tree stage. ``axi_clk`` took 24 ``BUFx12f`` at
its root: its 114 crossing registers stand 32.3 ps after their 212 ``clk``
partners at FF and 72 ps after them at SS. The clk registers that receive
data from ``axi_clk`` (196 endpoints) outnumber the reverse (16), so
``axi_clk`` is the later clock. ``make clock-relation`` gives the worst
pairs: hold +38.4 ps at FF from ``axi_clk`` to ``clk`` and +43.4 ps from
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
After the ECO stage, 104 of 16,273 links carry a hold buffer (104
buffers), against 6,795 links and 9,416 buffers in release 1.0, and 3
links stand under the 10 ps margin, the worst at +8.9 ps.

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
Hold buffers                 16,443       5,854
Own cells                    71,305       63,295
Own area                     11,503.4 um2 11,765.0 um2
============================ ============ ============

The hold buffers fall into these groups: 3,719 after the input ports
(2,734 in release 1.0), 1,225 on ``clk`` paths (842), 418 on paths with
several kinds of start or end (321), 227 on paths between the two clocks
(1,155, of them 1,087 from ``axi_clk`` to ``clk``), 159 after the tiles'
outputs (548), 102 on scan links (9,322) and 4 at the SRAM inputs (1,521).
The input ports took more since the archive port registers stand at the
late end of the port registers at FF, up to 369 ps against the ports'
mean of 352 ps (``make port-clocks-top``).

The clock cells grew by 1,551 and 574 um2, the gates and their copies by
523 um2, and the hold buffers gave back 885 um2, so the top's own area
grew by 2.3%.

5 Checks
========

``make check-floorplan`` passed on the ECO stage's layout with all eight
chains traced through their latches, ``make scan-sim-top`` shifted every
chain of the routed netlist, and ``make port-clocks-top`` read the port
registers within 29.9 ps of the mean of all registers at SS and 26.6 ps at
FF. ``scripts/check_clock_targets.py``
failed when its cell breakdown was cut short and when given a hold buffer
bound of 5,000, and passed on this run. The sign-off's own figures come
from the whole runs of ``make signoff``.
