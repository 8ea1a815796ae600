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

The run read its pending list when it started, while that list still held
the two drop rows of top_signoff_02. Its ir check therefore fails although
both rails pass, because the check asks for a row under which nothing fails
to be removed::

    FAIL  ir           2 of 4 items passed, 5512 s
        fail pending/drop/VDD: nothing fails under the pending row tfp_top:ir:drop/VDD: remove the row
        fail pending/drop/VSS: nothing fails under the pending row tfp_top:ir:drop/VSS: remove the row

The drop itself is 1.23% on VDD (8.61 mV) and 1.23% on VSS (8.63 mV), as
in top_ir_03. The list is empty from commit a1dbca9 on, but this run cannot
end in SIGNOFF PASS, and the top needs another whole run.

When this record was written, 5,512 s into the run, these checks had
passed, and ir had failed as above::

    PASS  lock, size, design, structure, bench (16 of 16), coverage, equiv,
          rtl, gatesim, mutants, grid, crossings, placement, power, lvs,
          electrical (13 of 13), parasitics, slack (36 of 36), corners

The bench gave 11.534 G fits/s on the workload. The mutant draw was caught
29 of 30 (9 by a hang) and 20 of 20 in the control draw (8 by a hang); the
survivor is ``u_sram[1].ce`` stuck at 1. DRC, routing, clocks, the
exception audits, sdc, constrained and the goals had not reported, so the
top is not signed off by this record. The verdict line and runs/signoff.csv
belong to the end of the run.
