.. ============================================================================
.. tile_equivalence_01.rst
.. Equivalence of the placed tile to its RTL
.. ============================================================================

==========================================
tile_equivalence_01: placed tile and RTL
==========================================

``make equivalence-tile`` proves the last netlist of the tile's CI flow
(``4_place.v``, after scan swap, stitching and timing repair) equal to the
RTL. Scan enable is held low and the four scan outputs are left out of both
designs, because the chains exist only in the layout. Taps, which have no
signal pins, are dropped from the copy of the netlist that is proved.

Without guidance the proof did not finish. It gave up after about 790 s of
a 900 s wall-clock budget, on 4 threads and 5.5 GB, with 562 compare points
undecided. The tile's multipliers and squares are mapped to adder trees, and
placement repair had resized about 24,000 cells and rebuilt 153 cones on top
of that, so little of the netlist lines up with the RTL. Synthesis now
writes its inner stages (``build/tfp_tile/stages``), and the proof takes
them as hints. It then passed in 10 s. An undecided proof fails the target
like a difference, and the budget is 1,200 s.

A register-by-register proof is refused, because synthesis drops bit 17 of
each reciprocal unit's seed register, which nothing reads
(``u_curvature.u_rsqrt_N.u_seed.seed[17]``). The job therefore lets
registers match by behaviour. The unread bit is left to the tile's RTL.

The target was run once on a copy of the placed netlist in which the NAND2
``_32756_``, which reads ``u_chi2_cut.rounded[2]``, was made a NOR2. It
failed, with ``res_chi2[2]`` as the first output that differs and 1,217
points in all. The copy is not kept. The tool's own lines of these runs stand
in the tool folder's log excerpts.

The results of the five runs are given below.

=============================== ============ ============ ================
Run                             Hints        Wall time    Result
=============================== ============ ============ ================
placed netlist                  none         about 790 s  undecided, fails
placed netlist, registers       stages       40 s         refused
paired by name
placed netlist                  stages       10 s         equivalent
placed netlist, one gate        stages       33 s         not equivalent
swapped
placed netlist, budget of 4 s   stages       4 s          undecided, fails
=============================== ============ ============ ================

The whole target, with the reference written and the netlist copied, takes
about 25 s. Scan shift, glitches and the clock-gate structure are not
judged by this proof, only the function in mission mode.
