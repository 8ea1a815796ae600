.. ============================================================================
.. flat_timing_02.rst
.. Flat and sign-off setup readings of the recovered top
.. ============================================================================

=====================================================================
flat_timing_02: the recovered top's worst setup path in both timers
=====================================================================

The recovered top of release 1.0 (commit d17e481) passes flat timing at func
SS with +0.9 ps of setup, while the sign-off's slack check of the same
database reads +9.0 ps. Both readings were taken again from release 1.0's
build folder, path by path. Flat timing runs in the layout tool's timer with
every tile copy as gates and wires. The sign-off runs OpenSTA in OpenROAD
with the tiles as their timing views.

1 Worst paths
=============

The two readings have different worst paths, and both lie wholly in the top,
so the tile's timing views take no part in either. The paths are given
below with their setup slack at func SS.

=== ================================================================== ======== ========
No. Path                                                               Flat     Sign-off
=== ================================================================== ======== ========
1   ``u_enumerator.u_frame_sched.loading`` to ``count_l3_total[5]``    +0.9 ps  +10.9 ps
2   ``u_enumerator.u_frame_sched.load_buffer`` to the same register    +4.3 ps  +9.9 ps
3   ``u_linker.g_group[2].u_far.g_entry[0].value[1]`` to               +9.0 ps  +9.0 ps
    ``u_linker.u_out.g_entry[0].value[19]``
=== ================================================================== ======== ========

Path 3 is the sign-off's worst (+8.98 ps). The flat run reads it at
+9.02 ps, every stage within 0.1 ps. Path 1 is the flat run's worst. In the
sign-off the worst path into ``count_l3_total[5]`` starts at
``load_buffer`` (path 2), and the worst from ``loading`` takes another
branch of the same cone (+10.9 ps). The sign-off reads path 1 along the flat
run's branch, through ``_068185_``, at +12.75 ps. The rest of this record follows that branch.

2 Path 1 stage by stage
=======================

Both timers read the same netlist, the same parasitics and the same
constraints. The top's SPEF of the views equals the sign-off's extraction
line for line except for its date. Both apply the constraints' derates of
1.05 late to the launch clock and the data path and 0.95 early to the
capture clock. The stages of path 1 are compared below in ps. The column
"Tied inputs apart" is the layout tool's timer with the setting of
section 3 turned off.

========================================= ======== ============ ======== ==========
Stage                                     Flat     Tied inputs  Sign-off Flat less
                                                   apart                 sign-off
========================================= ======== ============ ======== ==========
Launch clock, pin to ``loading``, late    732.84   732.84       732.74   +0.10
``loading`` CLK to QN and 12 gates        660.00   660.00       660.09   -0.09
17 wires of the data path                 33.74    33.74        33.75    -0.01
``_067545_`` AO22x2, A2 to Y              33.85    33.70        33.70    +0.16
``_068185_`` AO332x1, B3 to Y falling     93.08    82.07        82.08    +11.01
``_068193_`` OR3x1, C to Y                84.32    83.98        83.98    +0.33
``_068219_`` AO331x1, A2 to Y             34.00    33.86        33.86    +0.14
Data arrival                              1671.83  1660.18      1660.20  +11.63
Capture clock, pin to register, early     636.98   636.98       636.92   +0.06
Clock reconvergence pessimism removal     84.18    84.18        84.10    +0.08
Clock uncertainty                         30.00    30.00        30.00    0.00
Setup time at ``count_l3_total[5]/D``     18.41    18.05        18.06    +0.34
Slack                                     +0.92    +12.91       +12.75   -11.84
========================================= ======== ============ ======== ==========

Launch and capture share the tree down to ``clkbuf_leaf_94_clk``, ten
buffers from the pin, and part there to ``clkbuf_leaf_136_clk`` and
``clkbuf_leaf_137_clk``. The reconvergence credit is the late less the early
arrival at the shared buffer's output (675.20 less 591.02 ps). The full
adders on the path (``_068212_`` and ``_068214_``) are read alike by both
timers, within 0.02 ps. The gate that differs shows in the two reports,
the first in ps and the second in ns::

    flat       0.73   23.80   93.08 1227.68 v _068185_/Y (AO332x1_ASAP7_75t_R)
    sign-off   0.7306 0.0221  0.0821 1.2165 v _068185_/Y (AO332x1_ASAP7_75t_R)

3 Cause
=======

The clock tree, the reconvergence credit and the wires agree within 0.1 ps,
so the difference lies in the cells. Of the 11.8 ps, 11.0 ps lie in
``_068185_`` (AO332x1_ASAP7_75t_R), whose inputs B2 and B3 are both tied to
net ``_042168_``, the output of ``_068184_``. By default the layout tool's
timer treats inputs of one gate that are tied to one net as switching
together, and adds its own charge on top of the library's arc. On the B3 to
Y fall it adds 10.49 ps to the table's 78.16 ps (at 92.9 ps of input slew
and 0.73 fF), so 1.05 times 88.65 ps gives the flat 93.08 ps. It also adds
1.75 ps to the slew at Y, which costs the next gate 0.33 ps. The same setting
adds 0.16 and 0.14 ps at two other gates of the path, and a slower edge at D
raises the setup time by 0.34 ps. OpenSTA has no such charge and takes the
largest of the arc's 19 tables (78.18 ps, 82.08 ps derated).

With the setting off, the layout tool's timer reads path 1 at +12.91 ps,
0.16 ps from the sign-off. The flat check of the recovered top then reads
+2.7 ps at func SS (section 5), and the worst setup inside the tile copies
rises from +2.8 to +15.1 ps.

4 The pessimistic reading
=========================

The flat reading is the pessimistic one on this path. Its 88.65 ps before
derating lies above every table that the library holds for B3 to Y at that
slew and load. The library has no data for inputs switching at once, so
the charge is the tool's own estimate. In the kit's netlist of the cell, B2
and B3 gate two of the three parallel PMOS devices of the B group, which
pull the inner node up when Y falls. When both inputs fall together two
devices turn on at once, so the edge is faster, not slower, and the
library's single-input arc that the sign-off reads is already on the safe
side.

This was checked in ngspice on the cell's extracted netlist from the kit,
with the SS models at 0.63 V and 100 C, a linear input ramp of 92.9 ps
(10 to 90%) and 0.73 fF on Y. The other inputs were held at A1, B1 and C1
high and A2, A3 and C2 low, which the tied A2 and A3 allow. For that state
the library's table gives 67.65 ps for a falling Y. The delays from B3 to Y
are given below.

============ ============= ================== ========
Edge of Y    B3 alone      B2 and B3 together Change
============ ============= ================== ========
Falling      69.2 ps       54.6 ps            -14.7 ps
Rising       60.1 ps       69.8 ps            +9.7 ps
============ ============= ================== ========

The rising edge is the exception. There B2 and B3 gate two devices of the
series NMOS stack, and switching together slows the edge by about 10 ps,
which the sign-off's timer does not model. On rising edges through gates
with tied series inputs the sign-off is therefore the optimistic reading.
The top's netlist holds 6,692 gates with two inputs on one net and the
tile's 3,102, mostly OA332x1, AO32x1, OA331x1 and AO332x1.

No change was made to the flow. The flat check could read the library's
arcs as the sign-off does with the setting turned off in the layout tool's
settings under ``tools/``, but it would then lose the charge on rising
edges as well.

5 Archive outputs
=================

With the setting off, the flat run's worst setup is ``arc_out_data[13]`` at
+2.7 ps, which the sign-off reads at +57.9 ps. The data arrives at 1087.4 ps
in both. The required times differ by 55.2 ps because the output delay
counts from a reference register near the mean clock arrival, and the two
runs choose and time it differently, as shown below.

=============================== ========================================= ==========================================
Figure                          Flat                                      Sign-off
=============================== ========================================= ==========================================
Mean ``clk`` arrival            672.5 ps, tiles' registers included       678.9 ps
Reference register              ``u_hit_writer.g_queue[0].u_queue``       ``u_linker.g_group[0].u_far``
                                ``.g_entry[1].stored_entry[48]``          ``.g_entry[0].value[10]``
Reference arrival               625.9 ps, early                           725.2 ps, late
Reconvergence credit            44.2 ps                                   0.0 ps
Required time                   1090.05 ps                                1145.2 ps
=============================== ========================================= ==========================================

The flat reading is again the pessimistic one. This difference was not
traced further.

6 Runs and open points
======================

The release's build folder was used as it stands, with a copy of commit
d17e481 for the constraints and scripts. ``flow/flat_timing.tcl`` was run in
the layout tool for func at SS only, with the environment that ``make
flat-timing-eco`` gives it, on one or two cores, and ``report_checks -format
full_clock_expanded -fields {slew cap input_pins}`` and ``report_dcalc`` for
the paths above were added after it. It ran five times, once with the
tied-input setting off, in 48 to 62 s each, and reproduced the release's
+0.9 ps. The sign-off's own timing script of the top's func SS run was run
again in OpenROAD on one core, with the same reports in place of its figure
step, four times in about 2.5 minutes each. It reproduced +8.98 ps. The
cell was simulated in ngspice in four runs.

The following was not checked:

* FF and the shift mode, and hold in either timer.
* The flat figures of other modes and corners with the setting off.
* Whether any sign-off path near its floor rises through a gate with tied
  series inputs.
* The tile's view arcs against its gates, since neither worst path enters
  or leaves a tile, and whether the setting also explains the lower tile
  figures inside the flat run noted in design review finding 23.
* The archive output difference of section 5 beyond its figures.
* The simulation used a lumped load and a linear ramp, not the routed net
  or the library's characterization waveform, and only one state of the
  other inputs.
