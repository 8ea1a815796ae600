.. ============================================================================
.. top_signoff_03.rst
.. Whole sign-off of the rebuilt top, in progress at the record
.. ============================================================================

=====================================================
top_signoff_03: whole sign-off of the rebuilt top
=====================================================

The layout of top_route_04 (flow of commit 41c3a92, built on the tile of
tile_signoff_04) was given one whole run of the sign-off command in a clean
worktree of that commit, with the figures recorded::

    taskset -c 0-9 signoff run -j 8 --record signoff/tfp_top.toml --out build/signoff/tfp_top

The pending list of that worktree was emptied as in commit a1dbca9 while
the run was at its first checks, since the drop rows would otherwise fail
the ir check as rows under which nothing fails (top_ir_03).

When this record was written, 5,084 s into the run, these checks had
passed and none had failed::

    PASS  lock, size, design, structure, bench (16 of 16), coverage, equiv,
          rtl, gatesim, mutants, grid, crossings, placement, power, lvs,
          electrical (13 of 13), parasitics, slack (36 of 36), corners

The bench gave 11.534 G fits/s on the workload. The mutant draw was caught
29 of 30 (9 by a hang) and 20 of 20 in the control draw (8 by a hang); the
survivor is ``u_sram[1].ce`` stuck at 1. DRC, routing, ir, clocks, the
exception audits, sdc, constrained and the goals had not reported, so the
top is not signed off by this record. The verdict line and runs/signoff.csv
belong to the end of the run.
