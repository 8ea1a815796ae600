.. ============================================================================
.. top_checks_02.rst
.. The own checks on the rebuilt layouts of both levels
.. ============================================================================

=================================================
top_checks_02: own checks on the rebuilt layouts
=================================================

After both levels had been rebuilt in an empty build folder (tile as in
tile_signoff_03, top as in top_eco_01, flow of commit 80b58a1), the project's
own checks were run on them one after another, on one core beside the
top's whole sign-off::

    for t in check-floorplan port-clocks-tile port-clocks-top flat-timing \
             scan-sim-tile scan-sim-top xcheck; do make $t CPUS=14 THREADS=1; done

Each exited with 0. The scripts and what each is seen to fail on are
described in flat_timing_01, scan_shift_01, xcheck_01 and ci_checks_01.

1 Flat timing
=============

The top's routed netlist and SPEF with the routed tile's netlist and SPEF
read once for each of the twelve copies, one corner a session, with the
mode's constraints and every clock propagated (``make flat-timing``)::

    func   SS  PASS  setup      38.6 ps          0.0 ps      0  hold      9.6 ps        0.0 ps      0    78 s
    func   FF  PASS  setup     214.9 ps          0.0 ps      0  hold      4.3 ps        0.0 ps      0   102 s
    shift  SS  PASS  setup    3766.0 ps          0.0 ps      0  hold      9.6 ps        0.0 ps      0   104 s
    shift  FF  PASS  setup    3932.8 ps          0.0 ps      0  hold      4.3 ps        0.0 ps      0    77 s

Setup and hold TNS are 0 in every run, and no endpoint misses. Flat hold at
FF (+4.3 ps) is 1.2 ps under the +5.5 ps that sign-off finds with the tiles
timed by their views (top_eco_01).

2 Port register clocks
======================

Clock arrival at the registers on each level's ports, against a limit of
50 ps from their mean (``make port-clocks-tile port-clocks-top``)::

    tfp_tile SS clk     PASS   611 registers  206.8 to  217.1 ps, mean  214.1, spread  10.3,   5.2 from  211.9
    tfp_tile FF clk     PASS   611 registers  109.9 to  117.8 ps, mean  114.8, spread   7.9,   4.3 from  113.6
    tfp_top  SS clk     PASS  1396 registers  616.9 to  692.2 ps, mean  649.1, spread  75.3,  40.1 from  657.0
    tfp_top  SS axi_clk PASS    69 registers  262.6 to  272.6 ps, mean  267.9, spread  10.0,   6.4 from  269.0
    tfp_top  FF clk     PASS  1396 registers  353.6 to  395.3 ps, mean  374.9, spread  41.7,  22.1 from  375.7
    tfp_top  FF axi_clk PASS    69 registers  136.4 to  146.0 ps, mean  141.5, spread   9.7,   7.1 from  143.4

3 Floorplan, scan and reset
===========================

``make check-floorplan`` passed on both placed levels: the tile's
utilization and pins, and at the top the channels between tile rows (11.89,
11.84, 11.89, 11.89 and 11.89 um, at most 12), the tiles' orientation, the
SRAM pairs, the supply mesh on M7 to M9 and 8 of 8 scan chains with 16,281
of 16,281 scan flops (the tile: 4 of 4 chains, 4,562 flops). The scan shift
simulations of the placed netlists (``make scan-sim-tile``, ``make
scan-sim-top``) and the four-state reset simulation (``make xcheck``)
passed::

    scan_shift: PASS
    scan_shift: PASS
    xcheck: PASS, no unknown control output after reset
