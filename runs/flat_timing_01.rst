.. ============================================================================
.. flat_timing_01.rst
.. Flat timing and port clocks of the routed top
.. ============================================================================

=====================================================
flat_timing_01: flat timing and port register clocks
=====================================================

The routed top of top_route_01 was timed flat, with the gates and wires of
every tile copy, and the clock arrival at the port registers of both levels
was measured. The scripts are ``flow/flat_timing.tcl`` and
``flow/port_clocks.tcl``, run by ``make flat-timing``, ``make
flat-timing-tile``, ``make port-clocks-tile`` and ``make port-clocks-top``.
The build folders of both levels were being rebuilt during these runs, so
the scripts read copies of the top_route_01 databases (the top's
``7_eco.v``, ``7_eco.spef`` and ``7_eco.odb``, and the views of the routed
tile of tile_route_01 that the top was built on). Those databases are being
replaced, and the figures below are of the copies. The runs were made on
four cores, with ``COPY`` standing for the folder of the copies::

    make flat-timing FLAT_TIMING_STRICT=0 CPUS=12-15 THREADS=4 \
        FLAT_TOP_NETLIST=COPY/7_eco.v FLAT_TOP_SPEF=COPY/7_eco.spef \
        FLAT_TILE_NETLIST=COPY/views/tfp_tile.v FLAT_TILE_SPEF=COPY/views/tfp_tile.spef \
        FLAT_TIMING_DIR=COPY/flat_timing
    make port-clocks-top CPUS=12-15 THREADS=4 PORT_CLOCKS_DB=COPY/7_eco.odb \
        PORT_CLOCKS_SPEF=COPY/7_eco.spef TILE_VIEWS=COPY/views PORT_CLOCKS_DIR=COPY/port_clocks

1 Flat timing
=============

The top's routed netlist and the tile's routed netlist are linked from
Liberty alone, so that each ``u_tile[i]`` is an instance of the tile's
module with its 31,871 cells. The top's SPEF is read first and the tile's
SPEF once for each of the twelve copies with ``read_spef -path``. The
boundary nets, which both files hold in part, are summed. The SRAM keeps its
single typical view. One corner is loaded in each session, and the mode's
constraints are read after the parasitics with the tree marked as built and
every clock propagated.

The layout tool takes the plain instance name (``u_tile[0]``) for
``read_spef -path`` only in a session linked from Liberty alone. With the
LEF files read, the design database keeps the copies as ``u_tile\[0\]`` and
every spelling of the path was refused, so the script reads no LEF. Fill and
tap cells then have no timing view. They have no pins in the netlist, and
any other cell without a view fails the run.

The run also fails on a loaded net without parasitics, on a partly
annotated net, on an unclocked register, on constraints without 5% derates
early and late on every cell and net, and on a report that it cannot read.
The derates are checked in the constraints as the timer holds them, written
back with ``write_sdc``. In the top's timing 377 drivers have no
parasitics, all of them outputs without a load.

The figures of the four runs are given below, in ps. Endpoints count the
violating endpoints, with those inside the tiles in brackets.

====== ====== ========== ============ ============= ======== ========== =========
Mode   Corner Setup WNS  Setup TNS    Endpoints     Hold WNS Hold TNS   Endpoints
====== ====== ========== ============ ============= ======== ========== =========
func   SS     -560.6     -386,308.6   1,966 (1,936) -31.9    -1,841.9   137 (0)
func   FF     -12.1      -43.5        6 (6)         -46.4    -7,411.3   543 (0)
shift  SS     +3,440.1   0            0             -31.9    -1,841.9   137 (0)
shift  FF     +3,978.3   0            0             -46.4    -7,411.3   543 (0)
====== ====== ========== ============ ============= ======== ========== =========

The setup misses at SS are those of top_signoff_01, at the ends of the
broadcast nets. Of the 1,966 endpoints, 1,936 lie inside the tiles: the
doublet registers (948), the pipeline's valid, last and frame-end registers
(520), the hit ordering registers ``point_a`` and ``point_c`` (210), the
stage clock gates (181), the configuration banks (40) and 37 other input
registers. The other 30 are in the west archive stage. The worst path runs
through twelve ``BUFx2`` slew buffers::

    u_tile[10]/second_doublet[65]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1666.6 2227.2 -560.6 (VIOLATED)
    u_tile[10]/second_doublet[78]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1666.8 2224.5 -557.7 (VIOLATED)

At FF six inputs of tiles 8, 9 and 10 (``point_a[36]`` and ``point_c[36]``)
miss setup by up to 12.1 ps. Every hold miss lies outside the tiles. At SS
114 of the 137 are the SRAMs' write data, 22 lie in the link lanes and one
in the hit writer's queue. At FF 535 of the 543 are the SRAMs' write data,
six lie in the link lanes and two at ``arc_out_data``. The misses at the
SRAMs rest on their typical view and are estimates. Inside the tiles the
worst hold slack is +23.8 ps at SS and +7.8 ps at FF, the same as the
tile's own, so the top's tree costs the tiles no hold margin inside.

The flat figures are compared below with the same script run on the top
with the tiles' Liberty views in place of their netlists, and with the
sign-off of top_signoff_01, which extracts its own parasitics.

======================== ============ ============ ==============
Figure (func)            Flat         Tile views   top_signoff_01
======================== ============ ============ ==============
Setup WNS at SS          -560.6 ps    -560.5 ps    -528.6 ps
Setup endpoints at SS    1,966        1,963        1,892
Setup TNS at SS          -386,309 ps  -455,006 ps  -404,300 ps
Setup WNS at FF          -12.1 ps     -13.6 ps     -25.6 ps
Hold WNS at SS           -31.9 ps     -31.9 ps     -34.0 ps
Hold WNS at FF           -46.4 ps     -46.6 ps     -48.3 ps
Hold endpoints at FF     543          547          634
======================== ============ ============ ==============

The tile alone, timed by ``make flat-timing-tile`` from the same files,
gives +74.3 ps of setup at SS and +7.8 ps of hold at FF, against +73.7 ps
and +7.8 ps in tile_signoff_02.

In the flat runs the constraints' mean clock arrival is taken over the
tiles' registers too. It is 687.9 ps at SS and 382.5 ps at FF, against
668.6 ps and 370.3 ps over the top's own registers, so the top's port
delays count from a point 19 ps (SS) and 12 ps (FF) later than in the
sign-off, which reads the tiles by their views.

2 Port register clocks
======================

The port registers are the registers reached from an input and those that
reach an output, for every port with a clock domain in ``func``. Ports held
by case analysis, constant outputs, the top's resets and, in ``func``, the
scan inputs, whose setup is false, have none. Macros are left out, and the
clock gates on port paths (89 in the tile, 12 in the top) are counted
apart. The arrival at each clock pin is taken midway between early and
late, derates included, and set against the mean over all registers of the
clock, from which the port budgets count. The limit is 30 ps
(``PORT_SKEW_LIMIT_PS``). A clock that reaches a port register through no
tree buffer fails the run.

The arrivals are given below, in ps. The column "From the mean" gives the
largest distance of a port register from the mean over all registers, which
stands in brackets.

===== ======= ====== ========= ============== ===== ====== ============= ======
Level Clock   Corner Registers Min to max     Mean  Spread From the mean Result
===== ======= ====== ========= ============== ===== ====== ============= ======
tile  clk     SS     611       206.8 to 217.1 214.1 10.3   5.2 (211.9)   PASS
tile  clk     FF     611       109.9 to 117.8 114.8 7.9    4.3 (113.6)   PASS
top   clk     SS     1,395     608.5 to 735.9 635.2 127.5  67.4 (668.6)  FAIL
top   clk     FF     1,395     339.8 to 394.9 357.5 55.0   30.5 (370.3)  FAIL
top   axi_clk SS     69        236.2 to 252.2 245.2 16.0   10.1 (246.3)  PASS
top   axi_clk FF     69        129.5 to 136.6 133.2 7.1    4.9 (134.4)   PASS
===== ======= ====== ========= ============== ===== ====== ============= ======

At the top the earliest ``clk`` port registers are the hit writer's input
registers (``input_tail``, 608.5 ps at SS, from ``hit_data``) and the
latest the scan chain ends in the link lanes (735.9 ps, to
``scan_out[27]``). Without the chain ends the latest is the hit writer's
``ready_q`` at 687.8 ps, and the hit writer's input registers still lie
60 ps before the mean. The top's ``clk`` tree has 10 to 12 buffers and
inverters ahead of these registers, the tile's 4 or 5.

3 Broken inputs
===============

Each check was run once on a broken input, to show that it fails. The
inputs and the first lines of the summaries are given below. Every run
ended with a non-zero exit.

=================================================== ==============================================================
Input                                               Result
=================================================== ==============================================================
tile SPEF cut in the middle of a net                syntax error at the end of the file, in the read
tile SPEF cut after its 20,000th net                182016 nets with loads have no parasitics
``read_spef`` of ``u_tile[7]`` left out             35168 nets with loads have no parasitics, 83 drivers are
                                                    partly annotated
tile netlist without the module ``tfp_tile``        12 instances of tfp_tile have no timing view
top SPEF path wrong                                 input ... 7_eco_missing.spef is missing or empty
``FLAT_TIMING_STRICT=1`` on the top                 the four runs FAIL with their figures, make exits 2
``PORT_CLOCK_NAMES`` empty                          no clock named
``PORT_CLOCK_NAMES=core_clk``                       constraints/tfp_tile.func.sdc has no clock core_clk
``PORT_CLOCK_NAMES=clk`` at the top                 port registers of axi_clk are left unchecked
placed tile (``4_place.odb``), wires estimated      clk reaches port registers through no tree buffer (also with
                                                    ``PORT_CLOCKS_STRICT=0``)
placed tile with the routed tile's SPEF             164 nets with loads have no parasitics, 2076 drivers are
                                                    partly annotated
=================================================== ==============================================================

The copy of ``u_tile[7]`` was left without its parasitics by a wrapper that
skipped that one ``read_spef`` and then ran the script unchanged. The placed
tile is that of a later rebuild. With ``FLAT_TIMING_STRICT=0`` and
``PORT_CLOCKS_STRICT=0`` the two targets wrote the same figures and exited
with 0 on the top.

4 Run times
===========

The run times on four cores are given below.

===================== ====== =========== ===========
Target                Runs   Time        Peak memory
===================== ====== =========== ===========
``flat-timing``       4      88 s        2.8 GB
``flat-timing-tile``  4      6 s         0.4 GB
``port-clocks-top``   2      8 s         1.2 GB
``port-clocks-tile``  2      3 s         0.5 GB
===================== ====== =========== ===========

5 Open
======

The figures are of the top_route_01 copies and must be taken again on the
rebuilt databases with the default paths. Port clocks were measured in
``func`` only. The scan outputs keep their hold budget in ``func`` and
count as port paths, while the scan inputs drop out there, so the chain
ends in the link lanes set the top's latest arrival. Whether chain ends
should be held to the port limit of ``func`` at all, given that the chains
shift at 100 MHz, is not settled. In the flat runs the port delays count
from the mean over the tiles' registers too (section 1), which moves the
top's port paths by 12 to 19 ps against the sign-off. Every path into or
out of an SRAM rests on its typical view.
