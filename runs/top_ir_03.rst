.. ============================================================================
.. top_ir_03.rst
.. Static drop of the rebuilt top with the grid sized from its load
.. ============================================================================

=====================================================
top_ir_03: static drop of the top with the new grid
=====================================================

The layout of top_route_04 (flow of commit 41c3a92: M5 straps at 5.4 um, an
extra M7 pair in each margin strip, the M8/M9 mesh at 12.5 um and bumps of
both nets in every 25 um column) was given the sign-off's drop check alone,
beside its whole sign-off::

    taskset -c 10-14 signoff run -j 4 signoff/tfp_top.toml --only ir --out build/signoff/top_ir_03

It ran in 2,253 s. Both rails pass::

    drop/VDD pass 1.23 % (at most 2.5), 8.61 mV at clkbuf_leaf_1__018247_ (127.116, 105.57)
    drop/VSS pass 1.2326 % (at most 2.5), 8.63 mV at hold26656 (129.141, 106.38)

The run still ended in FAIL, because the pending list held the two drop rows
of top_signoff_02 and the check asks for a row under which nothing fails to
be removed. The rows were removed (commit a1dbca9).

The load of 243.6 mW is that of top_signoff_02 within 0.1%. The maps of
``make ir-map SIGNOFF_DIR=build/signoff/top_ir_03 LABEL=top_03``
(doc/images/ir_top_03_*.png) show the worst squares move from the west
margin strip to the spine's foot above the SRAMs, where the enumerator and
the clock leaves meet the first tile row. The squares of the earlier worst
points are given below.

=============================== ============== ==============
Square (um)                     top_signoff_02 top_ir_03
=============================== ============== ==============
West strip, x 0-25, y 325-350   23.1 mV VDD    7.8 mV VDD
West strip, x 0-25, y 275-300   18.1 mV VSS    6.0 mV VSS
SRAM gap, x 125-150, y 25-50    19.2 mV VDD    4.5 mV VDD
Worst of the die, VDD / VSS     3.30 / 2.58%   1.23 / 1.23%
=============================== ============== ==============

The drop now stays under half of the top's 2.5% share. The run checked the
drop only; the rest of the sign-off of this layout is top_signoff_03.
