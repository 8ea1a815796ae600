.. ============================================================================
.. tile_vt_trial_01.rst
.. Trial swap of the placed tile to RVT
.. ============================================================================

=======================================
tile_vt_trial_01: trial swap to RVT
=======================================

The placed tile of tile_place_02 was taken through a trial Vt swap
(``make vt-trial-tile``, ``flow/vt_trial.tcl``), to see how far the leakage
recovery can go and at what slack. Every SLVT and LVT cell except the clock
gates is a candidate. The candidates are taken in order of their slack on
the placed database, most first, and each is swapped to its RVT twin while
its own slack still exceeds the pass's floor. A swap that takes the worst
setup slack below the floor is undone. The passes hold the worst slack to
100, 75, 50, 25 and 0 ps in turn.

A first version swapped every cell above a slack threshold at once. Cells
of one path share that path's slack, so the pass over 300 ps alone took the
worst slack from +129.3 to +0.9 ps. Each swap is now judged on the timing
that the swaps before it left.

The shares of logic cells after each pass are given below. Taps are not
counted. "Undone" counts swaps that were tried and taken back.

========= ======== ======= ====== ====== ====== =========
Floor     Swapped  Undone  SLVT   LVT    RVT    WNS
========= ======== ======= ====== ====== ====== =========
placed    --       --      18.8%  33.1%  48.1%  +129.3 ps
100 ps    9,858    5,758   9.8%   9.4%   80.9%  +100.0 ps
75 ps     1,131    4,627   8.4%   7.0%   84.6%  +75.0 ps
50 ps     906      3,721   7.1%   5.3%   87.6%  +50.0 ps
25 ps     676      3,045   6.0%   4.1%   89.9%  +25.0 ps
0 ps      551      2,494   5.2%   3.1%   91.7%  0.0 ps
========= ======== ======= ====== ====== ====== =========

The placed tile already meets the specification's mix (at most 35% SLVT, at
least 30% RVT), with 129 ps of worst slack. Keeping the whole 100 ps reserve,
the swap still reaches 81% RVT and 10% SLVT. The swap changes no footprint,
so cell area (4,509.2 um2) and placement stay as they were, and hold at SS
is unchanged at +20.4 ps. With the slack spent to 0 ps, the latest paths
are the chord squares and the first Newton-Raphson step of the reciprocal
units::

    u_curvature.dy3[1]                   -> u_curvature.dy3_squared[27]         0.0
    u_curvature.u_rsqrt_2.square_1[1]    -> u_curvature.u_rsqrt_2.offset_1[10]  0.0
    u_curvature.dx2[10]                  -> u_curvature.cross_second[29]        0.1
    u_chi2_cut.phi_squared[7]            -> u_chi2_cut.phi_low_term[25]         0.3

The trial's database (``5_vt_trial.def``) is kept apart from the flow, and
the tile's views still come from the placed database. The figures rest on
ideal clocks and placement parasitics, in the functional mode at SS only.
The clock tree, routing, the fast corner and the shift mode were not
checked, and the leakage was not measured. The 100 ps row is the one to
compare with the recovery after routing, where the tree and the wires will
have taken part of the reserve.
