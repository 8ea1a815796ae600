.. ============================================================================
.. ci_run_01.rst
.. First full CI run from a clean checkout
.. ============================================================================

===================================
ci_run_01: CI from a clean checkout
===================================

``make ci`` was run as CI runs it, through ``.ci/run`` in a copy of the
work tree with an empty build folder, an empty home folder and a cleared
environment (only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and
``LANG`` kept). Every step is pinned to the same four cores at four threads.
It passed in 326 s, an earlier run of the same steps in 357 s, and a later
one on the RTL of 4a9cb52 in 298 s. The steps of the 326 s run and their
times are given below.

================= ======== ===========================================================
Step              Time     Content
================= ======== ===========================================================
model             7 s      model self-checks
tile-bench        73 s     sign-off lock, design, bench and mutants of the tile
top-bench         29 s     sign-off lock, design and bench of the top
tile-flow         16 s     tile synthesis to placement, strict stage checks
tile-equivalence  13 s     placed tile netlist against the RTL
tile-early        90 s     early sign-off on the tile's placed DEF
top-synth         16 s     tile views at three corners, top synthesis
top-early         81 s     early sign-off on the top's synthesized netlist
tile-floorplan    1 s      floorplan and scan targets on the tile's placed DEF
================= ======== ===========================================================

The run stops at the first failing step and prints the end of its log with
the summary so far. The tile's mutants passed with one survivor in this run
and three in the earliest one, which the sign-off report lists. The top's
mutants are not run yet. Other jobs shared the machine during these runs,
so the times can vary by some seconds.
