.. ============================================================================
.. top_route_02.rst
.. Top repair with the macros' timing views, global route overflow
.. ============================================================================

====================================================
top_route_02: macro views in repair, route overflows
====================================================

The sign-off of top_route_01 (top_signoff_01) failed setup by 529 ps at
SS, with 1,050 pins over their slew limit, all on the broadcast nets into
the tiles, where the flow had shown +29.6 ps and no limit violation. The
cause was the repair stages' own session (``read_corners.tcl``), which read
the standard cells' slow and fast libraries but not the macros' views, so
every path into or out of a tile or an SRAM went untimed from the clock
tree on. Placement, which reads its design through ``read_design.tcl``, had
timed them. The session now reads ``MACRO_LIBS_SS`` and ``MACRO_LIBS_FF``
for their corners. The tile has no macros, and its rebuilt DEF, netlists,
GDS and views are byte for byte those of before.

The top was rebuilt with the fix in a scratch build folder, from synthesis
to routing, while the sign-off still read the database of top_route_01.
Clock tree repair now saw the tiles' pins and ended at -13.2 ps at SS on one
endpoint, with 11,000 more cells (77,744). Global routing passed its first
route within its reserve (1,355 tracks on 1,015 edges, all with free
tracks). The repair that follows then buffered 25,637 nets with 27,739
buffers::

    [INFO RSZ-9914] 8354 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-0037] Found 7289 long wires.
    [INFO RSZ-9972] Found 18644 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 27739 buffers in 25637 nets.

and the incremental route after it overflowed (GRT-0232), 7,509 edges over,
at the east archive fence (up to 223% near x = 283 um, y = 169 um), in the
south band (272, 111) and in the spine beside tiles 2 and 3, which 2,183
nets must cross. The stage stopped there.

The figures of the two builds are compared below.

==================== ================== ==================
Figure               top_route_01       with macro views
==================== ================== ==================
Cells after the tree 66,579             77,744
Setup WNS at SS      +9.5 ps (flow)     -13.2 ps (flow)
Hold WNS at FF       +8.8 ps            +9.9 ps
Global route         66 tracks over     7,509 edges over
                     the reserve        after repair
Sign-off setup, SS   -528.6 ps          not reached
==================== ================== ==================

The repository's flow now holds the fix, so ``make route-top`` stops at
this global route until the buffering on nets into and over the tiles is
bounded. The database in the build folder and its GDS are those of
top_route_01. Nothing beyond the global route of this build was run.
