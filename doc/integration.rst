.. ============================================================================
.. integration.rst
.. Clocks, resets, pins and views for chip integration
.. ============================================================================

=====================================================
Bujum-TFP triplet fit processor: integration notes
=====================================================

1 Design
========

``tfp_top`` is a hard block of 299.484 x 575.640 um in ASAP7 that contains
twelve hardened ``tfp_tile`` instances and eight ``fakeram_256x128`` SRAMs.
It runs on a 1.0 GHz core clock and a 500 MHz configuration clock, routes
signals up to M7 and leaves M8 and M9 to its supply mesh. Its ports and
registers are specified in the interface document, and its clocking and
floorplan in the specification, sections 2 and 8. These notes give what the
chip must provide at the block's boundary.

2 Clocks
========

The block takes two clocks at its south edge. The chip's clock unit divides
``clk`` by two to make ``axi_clk``, and every rising edge of ``axi_clk`` must
arrive at the pins together with a rising edge of ``clk``. The constraints
define both clocks from time 0 (``axi_clk`` with the waveform 0 to 1000 ps
in 2000 ps) and time every transfer between them as a synchronous path.
There is no synchronizer between the domains.

============ ============ ============ ===========================================
Clock        Function     Shift        Relation at the pins
============ ============ ============ ===========================================
clk          1.0 ns       10 ns        reference
axi_clk      2.0 ns       10 ns        ``clk`` divided by two, rising edges aligned
============ ============ ============ ===========================================

The skew allowed between the two clocks at the pins is set by the paths
between the domains, which end in the configuration unit or start from it.
The frame counter is read over AXI4-Lite (``clk`` to ``axi_clk``), and the
committed configuration is copied into a frame's snapshot (``axi_clk`` to
``clk``). A late ``axi_clk`` takes slack from the hold of the first group and
from the setup of the second. An early ``axi_clk`` takes it from the setup of
the first and from the hold of the second. The worst slacks of the routed top
(top_relayout_01, ``make clock-relation``) are given below, with 30 ps of setup
and 8 ps of hold uncertainty, 5% derates, both clock trees and extracted
wires, the tiles timed by their views.

=========================== ======= ========== ========== =================
Paths                       Check   SS         FF         Reduced by
=========================== ======= ========== ========== =================
``clk`` to ``axi_clk``      setup   +454.7 ps  +732.3 ps  early ``axi_clk``
``clk`` to ``axi_clk``      hold    +130.8 ps  +47.0 ps   late ``axi_clk``
``axi_clk`` to ``clk``      setup   +568.6 ps  +777.0 ps  late ``axi_clk``
``axi_clk`` to ``clk``      hold    +100.4 ps  +41.2 ps   early ``axi_clk``
=========================== ======= ========== ========== =================

``axi_clk`` may therefore arrive at its pin at most 41 ps before ``clk``, a
bound set by hold at FF on the copy of the committed configuration into the
frame snapshot (``u_config.committed`` to ``u_config.snap_1``), and at most
47 ps after it, a bound set by hold at FF on the read of the frame counter
(``u_hit_writer.frames_accepted`` to ``u_config.read_data``). Inside the
block 24 ``BUFx12f`` at the root of ``axi_clk``, the clock tree's own buffer
type, hold its crossing registers about 36 ps after the ``clk`` registers
that they exchange data with at FF (clock tree stage), toward the 196
``clk`` endpoints that take data from ``axi_clk`` (16 take it the other
way). The paths between the two clocks carry 100 hold buffers (``make
cell-breakdown``).

In shift mode both clocks run at 100 MHz from their pins. Chain 31 holds the
configuration registers and shifts on ``axi_clk``, every other chain on
``clk``, and no chain crosses between them.

3 Resets
========

Each domain has an active-low reset pin. It may be asserted at any time, and
it is synchronized inside by two flops of its own clock, so its release need
not meet any timing at the pin. The pins are timed to their synchronizers
with a maximum delay of 1 ns in functional mode. The lengths below are the
minimum that clears every pipeline and handshake.

============ ============ ============ ================================================
Pin          Clock        Minimum low  Effect
============ ============ ============ ================================================
rst_n        clk          4 ns         core logic, tiles, linker, track FIFO
axi_rst_n    axi_clk      8 ns         AXI4-Lite slave and configuration registers
============ ============ ============ ================================================

The handshakes of each domain are masked from the second rising edge after
the pin falls, and registers take their reset values on the third. Release
follows the same two-edge delay. The hit port, the track port and the rest
of the core have separate synchronizers of ``rst_n``, far apart on the die,
so they can enter and leave reset up to one ``clk`` edge apart. What each
reset alone clears and keeps is given in the specification, section 2, and
the archive bus is not reset.
``test_mode`` bypasses both synchronizers and must be low in functional
operation. It is high, together with ``scan_en``, only while scan shifts.

4 Pins
======

The pins below are read from the routed top. Positions are along the edge in
um from its south or west end. Ports stand in the order listed, those of
``s_axi_*`` in alphabetical order of name, and the bits of a bus rise from
bit 0 at the lower end. Pins stand eight tracks apart on their layer
(0.384 um on M4 and M5).

============================================ ====== ======= ================== =========== ========
Ports, from the lower end                    Edge   Layer   Position (um)      Clock       Budget
============================================ ====== ======= ================== =========== ========
``hit_data[127:0]``, ``hit_eof``,            west   M4      39.276 to 89.580   clk         400 ps
``hit_ready``, ``hit_sof``, ``hit_valid``
``arc_in_data[511:0]``, ``arc_in_valid``     west   M4      299.628 to 496.236 clk         550 ps
``arc_out_data[511:0]``, ``arc_out_valid``   east   M4      79.596 to 276.204  clk         550 ps
``trk_data[127:0]``, ``trk_eof``,            east   M4      307.308 to 357.228 clk         450 ps
``trk_ready``, ``trk_valid``
``s_axi_*`` (98 pins, ``araddr`` first,      south  M5      142.188 to 179.436 axi_clk     900 ps
``wvalid`` last)
``clk``, ``axi_clk``, ``rst_n``,             south  M5      185.964 to 187.884
``axi_rst_n``, ``test_mode``, ``scan_en``
``scan_in[31:0]``                            south  M5      188.268 to 200.172 clk         550 ps
``scan_out[31:0]``                           south  M5      200.556 to 212.460 clk         550 ps
============================================ ====== ======= ================== =========== ========

``scan_in[31]`` and ``scan_out[31]`` are timed on ``axi_clk`` with 900 ps.
A budget is the time that the chip takes outside the block, counted from the
mean clock arrival at the block's registers, and every input is timed as
driven by a ``BUFx4_ASAP7_75t_R`` and every output into 10 fF. Minimum delays
are 0.

5 Archive bus
=============

The 512-bit archive bus and its valid bit cross the block from the west edge
to the east edge in exactly two ``clk`` cycles. A word on ``arc_in_*`` at
edge N is captured at edge N by a register stage near the west pins and at
edge N + 1 by a stage near the east pins, and the next block captures it
from ``arc_out_*`` at edge N + 2. The chip takes 550 ps at each end, which
leaves 420 ps inside the block from the west pins to the first stage and
from the second stage to the east pins, after the 30 ps setup uncertainty.
Each stage is fenced into the 14.04 um margin strip beside its pins, and the
wires between the stages have the whole cycle. The data stages are
clock-gated by the valid bit, so ``arc_out_data`` holds its last word while
``arc_out_valid`` is low. Words pass through a core reset unchanged.

6 Scan
======

The block has 32 scan chains, which shift at 100 MHz with ``scan_en`` and
``test_mode`` high. ASAP7's scan flops have only an inverting output, so a
chain inverts its data when its flops and the inverters that repair put on
it add up to an odd number. The top's own chains are stitched again after
its clock tree, in the tree's order, and 58 links carry a lock-up latch
(``DLLx1``, open while the launching flop's clock is low), which holds the
bit through the clock's high phase and adds no stage to the chain. The
chains, as the scan shift simulation measured them on the placed tile
netlist and the top's netlist after its ECO stage, are given below. A
chain of length L returns at ``scan_out`` the bit shifted in L edges
earlier.

========================= ================================================= ======== =========
Chains                    Contents                                          Length   Output
========================= ================================================= ======== =========
0 to 23, j mod 4 < 3      chain j mod 4 of tile 2(j / 4), then of the next  2,282    true
0 to 23, j mod 4 = 3      as above                                          2,278    true
24 to 30                  the top's own ``clk`` flops                       2,288    true
31                        configuration flops on ``axi_clk``                265      inverted
========================= ================================================= ======== =========

7 Supply
========

The block has one supply and one ground net. Its pins are the straps of a
mesh on M8 and M9, 1.6 um wide at a pitch of 12.5 um with the two nets
1 um apart, over the whole core. The mesh feeds M7 straps at 10.8 um, which
reach every tile's M6 supply pins and the SRAMs' straps below, and M5 straps
at 5.4 um over the top's own cells. The specification's 3% static drop per
rail is shared as 2.5% in the top and 0.5% in each tile, so the chip's bumps
and package come on top of the 3%.

The mesh is fed from bumps on the M9 straps, placed from the block's outline.
The bumps stand in twelve columns 25 um apart, the first in the west margin
strip, and in twelve rows 50 um apart centred on the block. The two nets
alternate along every column and every row, so that both rails have bumps in
each margin strip and each net's bumps stand 50 um apart. The positions are
listed below in um from the block's south-west corner. The chip must place a
bump of the right net at each of them, on a pad of about 16 um, which the
static drop analysis models as five feed points along the strap.

===== ============================ ============================ =======
Net   Strap (x)                    Bump centre (y)              Bumps
===== ============================ ============================ =======
VDD   6.471 + 25 i, i = 0..11      12.82 + 50 j, i + j even     72
VSS   3.871 + 25 i, i = 0..11      12.82 + 50 j, i + j odd      72
===== ============================ ============================ =======

The static drop at sign-off, on the workload at TT, fed from these bumps, is
given below for each level. The tile is fed over its M6 pins, and its own
drop comes on top of the top's where a tile sits.

========== =========== =========== =========== ===========================
Level      Share       VDD         VSS         Run
========== =========== =========== =========== ===========================
tfp_tile   0.5%        0.30%       0.30%       signoff_make_01
tfp_top    2.5%        1.23%       1.23%       signoff_make_01
tile, ECO  0.5%        0.29%       0.30%       tile_eco_signoff_01
========== =========== =========== =========== ===========================

8 Views
=======

``make handoff`` builds the views that chip integration takes, for both
levels, from the databases after the Vt recovery (``tfp_tile_eco`` and
``tfp_top_eco``), into ``build/handoff/tfp_tile`` and
``build/handoff/tfp_top``. The top's views are those of the block; the
tile's serve a flat check of the top and an integration that places the
tile alone.

============================ ==========================================================================
View                         How it is made
============================ ==========================================================================
GDS                          streamed from the recovered routed DEF with the kit's cell layouts; the
                             top's holds the recovered tile's GDS and an empty cell for each SRAM,
                             since the kit has no drawn SRAM
LEF                          abstract of the recovered routed level, its pins and its blockages on
                             every layer that it uses
Liberty at SS, TT and FF     timing model of the recovered routed level, with extracted wires and the
                             tree's clock arrival; each corner written in a session of its own, with
                             only that corner's libraries loaded, from a copy of the functional
                             constraints without ``set_driving_cell``
Netlist                      the recovered routed netlist, with scan chains, fill and taps
SPEF at SS, TT and FF        the extraction of the recovered routed wires by OpenROAD's extractor,
                             each via with the platform's resistance, as the sign-off extracts them;
                             the Liberty models are timed on it. The kit gives one set of extraction
                             rules, so each corner's file holds the same extraction, as at sign-off
SDC, ``func`` and ``shift``  each mode's constraints resolved by the timer on the routed database into
                             one file that sources nothing: the port budgets, which the project's files
                             place at the mean clock arrival through the sign-off's procedures, are
                             written as delays against a named reference register
============================ ==========================================================================

``scripts/check_handoff.py`` checks each level's set: every file is there
and names the level (``MACRO``, ``module``, ``library`` and ``cell``,
``*DESIGN``, a GDS header), the three Liberty files differ, and each SDC
holds a clock, sources no file, calls no procedure of an installed tool and
names no path of one. It writes ``MANIFEST.txt`` with each file's size and
SHA-256, and fails on any fault (tests/test_check_handoff.py shows each
fault failing it). The views' figures and their run are given in the
project's README.

9 Timing exceptions
===================

Each level is constrained in two modes by its own files, and every timing
exception that they hold is listed below. A path exception is given with the
endpoints that its paths reach in the routed layout, and a case analysis with
the check pins that its constant holds. The tiles and the SRAMs are timed by
their views, as at sign-off, and the counts are the same at SS and FF
(exceptions_01, ``make exceptions`` and ``make exceptions-tile``). The reset
pins have no clock, so their exceptions bound paths that would otherwise go
untimed. The scan exceptions lie inside one clock, and the last column names
what shows that the paths they drop carry no functional data.

=========== =============================== ================================ ================================ ==============================
Level, mode Constraint                      Reason                           Endpoints                        Proof
=========== =============================== ================================ ================================ ==============================
tile, func  ``set_case_analysis 0 scan_en`` flops load their functional      4,651 pins held: 4,562 flop SE,  testbenches hold ``scan_en``
                                            inputs, clock gates follow their 89 clock gate SE                 low
                                            enables
tile, shift ``set_case_analysis 1 scan_en`` flops load their scan inputs,    4,651 pins held, as above        scan shift simulation
                                            clock gates are open
top, func   ``set_case_analysis 0 scan_en`` as for the tile                  16,761 pins held: 16,281 flop    testbenches hold ``scan_en``
                                                                             SE, 468 clock gate SE, 12 tile   low
                                                                             ``scan_en``
top, func   ``set_case_analysis 0           reset synchronizers in use       no pin held, the pin inputs of   testbenches hold
            test_mode``                                                      the four reset selects cut       ``test_mode`` low
top, func   ``set_false_path -setup -from   scan data are unused while       32: 24 tile ``scan_in``, 8 flop  equivalence of each level with
            scan_in*``                      ``scan_en`` is low, and no scan  SI                               ``scan_en`` held at 0, in which
                                            input check sees ``scan_en``                                      every register's next state
                                                                                                              equals the netlist without scan
top, func   ``set_false_path -setup -to     ``scan_out`` is not read in      32 output ports                  none, a rule of integration
            scan_out*``                     functional operation                                              (section 6)
top, func   ``set_max_delay 1000 -from      asynchronous assertion, used     4: D of the first synchronizer   asynchronous, no clock
            {rst_n axi_rst_n} -to           only by the first synchronizer   stages
            first_stages``                  stages
top, func   ``set_false_path -hold`` on the hold has no meaning for an       4, as above                      asynchronous, no clock
            same paths                      asynchronous edge
top, shift  ``set_case_analysis 1 scan_en`` as for the tile                  16,761 pins held, as in func     scan shift simulation
top, shift  ``set_case_analysis 1           reset synchronizers bypassed     no pin held, the synchronizer    scan shift simulation
            test_mode``                                                      inputs of the four reset selects
                                                                             cut
top, shift  ``set_max_delay 5000 -from      the pins drive the reset logic   3,161: 1,958 flop D with a       asynchronous, no clock
            {rst_n axi_rst_n}``             directly and asynchronously,     synchronous reset, 917 flop D
                                            and the first synchronizer       without one, 263 clock gate
                                            stages                           ENA, 12 tile ``rst_n``, 7
                                                                             output ports (handshake masks),
                                                                             4 first synchronizer stages
top, shift  ``set_false_path -hold`` on the hold has no meaning for an       3,161, as above                  asynchronous, no clock
            same paths                      asynchronous edge
=========== =============================== ================================ ================================ ==============================

The excepted endpoints add up to 72 in ``func`` and 6,322 in ``shift`` at the
top, and to none at the tile. The reset bounds are met with at least
394.1 ps (SS) and 673.4 ps (FF) in ``func`` and 3,740.9 ps (SS) and
3,986.6 ps (FF) in ``shift``. Without the scan exceptions the scan pins of
the top would miss setup in ``func`` by up to 579.3 ps (SS). The chip must
hold ``scan_en`` and ``test_mode`` low in functional operation and must not
use ``scan_out`` there.

10 What rests on estimates
==========================

- The SRAM ``fakeram_256x128`` has a single typical timing view and no
  drawn layout. Its paths are timed with that view at every corner, with a
  10% derate, and its power and leakage come from it too, so both are
  estimates. Its GDS cell is empty.
- DRC runs on sampled windows of the top (the sign-off's drc check), not on
  the whole die.
- LVS traces metal to the cells' pins; the SRAMs and the tiles are taken as
  their LEF pins at the top, since the kit has no LVS deck for these views.
- Leakage is the TT Liberty's unconditional leakage of each cell, the mean
  over its input states, not a simulation of the workload.

