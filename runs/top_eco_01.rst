.. ============================================================================
.. top_eco_01.rst
.. The top's ECO repairs the scan enable tree
.. ============================================================================

==============================================
top_eco_01: the top's scan enable tree repaired
==============================================

1 The miss
==========

A whole sign-off of build 5 of top_route_03 (commit 5d0defc) was started at
eight threads. Its lock, size, structure, design, bench, coverage, equiv,
rtl, gatesim, crossings, lvs, placement, grid, mutants, parasitics, corners
and slack checks had passed when the machine that ran it was shut down, and
its report folder was lost with it. The one failure that it had reported
was electrical: 60 pins over their slew limit at SS, in both modes, all of
them scan enable pins of the frame scheduler's anchor flops
(``u_enumerator.u_frame_sched.anchors[*]``), at 0.370 ns against 0.320, on a
net driven by one repair buffer.

The flow had counted no limit violation there. Its constraints are the
functional mode's, which hold ``scan_en`` at 0 by case analysis, and the
timer gives a net held constant no transition. Timed on the same database
with ``unset_case_analysis [get_ports scan_en]``, the flow's own count of
limit violations rose from 0 to 63; with the case at 0 or at 1 it stayed 0.
Sign-off, by contrast, judges the slew of such nets in both modes.

2 The fix
=========

The ECO stage lifts the case analysis on the ports that ``ECO_LIFT_CASE``
lists while it counts and repairs limits, and sets the functional value
again for timing (flow/eco.tcl). The top lists ``scan_en`` and
``test_mode``; the tile lists none, since its scan enable tree passes
sign-off as it stands (tile_signoff_02). The whole flow was rebuilt in an
empty build folder at eight threads on eight cores
(``make gds-top THREADS=8 CPUS=0-7``, commit 80b58a1). Every stage before
the ECO gave the same results as build 5; the ECO then reported::

    eco: before, setup 36.3 ps, hold 0.8 ps, 63 limit violations
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 3590 hold buffers.
    eco: 4803 cells new, resized or moved, 2030 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco: after, setup 36.2 ps, hold 5.1 ps, 0 limit violations

The routed top has 74,770 cells, 1,166,053 um of wire and no router
violation. Its logic cells are 80.1% RVT, 10.7% LVT and 9.2% SLVT
(``make vt-shares``).

3 Check
=======

The sign-off command's electrical and slack checks were run on this
database on eight cores, with an output folder of their own::

    taskset -c 0-7 signoff run -j 8 signoff/tfp_top.toml --only electrical,slack --out build/signoff/top_elec
    PASS  electrical   13 of 13 items passed, 2780 s
    PASS  slack        36 of 36 items passed, 2783 s
    SIGNOFF PARTIAL tfp_top (not signed off): 2 passed

==================== ========== ========== ==========
Mode and corner      Setup WNS  Hold WNS   Worst slew
==================== ========== ========== ==========
func SS              +41.3 ps   +16.4 ps   0.273 ns
func TT              +164.2 ps  +8.3 ps    0.222 ns
func FF              +222.9 ps  +5.5 ps    0.218 ns
shift SS             +3,769 ps  +16.4 ps   0.273 ns
==================== ========== ========== ==========

The worst slew at SS is now on the scan enable pin of a clock gate in the
hit writer's queue (``u_hit_writer.g_queue[2].u_queue.g_entry[1].u_gate.u_icg/SE``),
0.273 ns against 0.320. The worst setup path at SS runs from ``hit_valid``
into the hit writer's ready register, and the worst hold at FF from
``arc_in_data[377]`` into the west archive stage. The SRAMs' paths rest on
their single typical view and the tiles are timed by their views, not flat.
