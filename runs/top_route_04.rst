.. ============================================================================
.. top_route_04.rst
.. The top rebuilt with a new supply grid, SRAM clock drivers and clock balance
.. ============================================================================

=======================================================================
top_route_04: supply grid, SRAM clock drivers and axi_clk balance
=======================================================================

The whole sign-off of the top (top_signoff_02) failed on the static drop
(VDD 3.30%, VSS 2.58%) and on clock slew at TT (160.97 ps at the SRAMs'
leaves), and its crossings between ``clk`` and ``axi_clk`` carried about
2,100 hold buffers. The top was rebuilt from its power grid stage with the
changes below, all at ``THREADS=8 CPUS=0-7``. The tile came out byte for
byte as before (``7_eco.def`` ``e36cbd470204...``).

1 Changes
=========

- Grid, from the load map of top_signoff_02 (``make ir-map``): M5 straps at
  5.4 um in place of 10.8, one more M7 pair in the middle of each margin
  strip, and the M8/M9 mesh at 12.5 um, all built in the power grid stage.
  The bumps stand in columns 25 um apart from the west edge, both nets in
  every column (scripts/bumps.py), so the west strip has VDD bumps over it.
- Clock tree: every SRAM clock pin gets a ``BUFx6f`` of its own on the
  branch above its nearest register's leaf. A chain of buffers at the root
  of ``axi_clk`` delays that tree until its 114 crossing registers meet the
  mean arrival of the 212 ``clk`` registers that they exchange data with.
- Clock gates: 121 of the 468 were placed more than 20 um from the centre of
  their registers, up to 183 um. Each is moved beside the register nearest
  that centre before the tree is built.
- ECO: where setup is still short after repair, a hold buffer on the worst
  path is taken out if every end after it keeps the hold margin plus the
  buffer's own slow-corner delay. The top's ECO aims at 5 ps of setup.
- The route goes on for up to two more calls while its violation count
  falls.

2 Failed steps on the way
=========================

- With only the grid, SRAM drivers and balance (commit 028169a), the ECO
  ended 0.9 ps short at SS on archive input paths that carried seven hold
  buffers and 64 ps of hold slack at FF. The hold buffer removal fixed that
  (+4.4 ps). Its first version counted the cells on the supply nets as
  neighbours of each removed buffer, rerouted 73,832 nets and ended at
  -58.1 ps; supply nets are now left out.
- That layout's port registers lay up to 59.5 ps from the mean at FF
  against 50: the gate of ``u_archive_west.g_slice[2]`` stood at
  y = 482 um, 183 um from its registers, and the wire to its branch took
  97 ps at FF. Moving such gates to the centre of their registers put some
  into the east channel mouth, and the route ended with 20 shorts there
  after three calls. Moved beside their nearest register, they route clean.

3 Results
=========

The table compares the ECO stage of the layout of top_signoff_02 with this
one (flow of commit 41c3a92), by the flow's own timer with extracted wires.
Arrivals are at SS on extracted wires.

================================== ====================== ======================
Figure                             top_signoff_02 layout  top_route_04
================================== ====================== ======================
Setup WNS at SS                    +36.2 ps               +3.5 ps
Hold WNS at FF                     +5.1 ps                +9.0 ps
Cells of the top's own             74,770                 71,325
Router violations                  0                      0
Worst clock slew at TT, sinks      161 ps (sign-off)      40.9 ps
SRAM clock arrival                 559 to 805 ps          702 to 735 ps
``clk`` sinks, mean                about 740 ps           702 ps
``axi_clk`` sinks, mean            300 ps                 732 ps
Crossings at the tree stage        295 / 737 ps           705 / 711 ps
Hold buffers, all                  19,523                 16,443
Hold buffers, axi_clk to clk       about 2,100            1,087
Port registers from their mean     40.1 ps (SS)           38.7 ps (SS), 39.3 ps (FF)
Vt shares SLVT / LVT / RVT         9.2 / 10.7 / 80.1%     9.5 / 10.7 / 79.8%
================================== ====================== ======================

The crossings are balanced at SS only. At FF the buffer chain is faster
against the ``clk`` tree's long wires, so about half of the crossing hold
buffers remain. Hold buffer counts are from ``make cell-breakdown``. The
setup margin is smaller than before: the new layout's worst paths are
the archive input ports, whose window the long ``clk`` insertion and 5% OCV
narrow. The whole sign-off of this layout is top_signoff_03.
