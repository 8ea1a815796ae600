.. ============================================================================
.. vt_leakage_01.rst
.. Vt shares and leakage at TT of each partition, closed and recovered
.. ============================================================================

=================================================================
vt_leakage_01: Vt shares and leakage of each partition
=================================================================

``make vt-report`` (scripts/vt_leakage.py) read the four routed DEFs, the
closed tile and top (``7_eco.def``, ``e36cbd470204...`` and
``092725c99e3f...``) and the recovered ones (``8_vt_eco.def``,
``7219fc4aef95...`` of tile_vt_eco_03 and ``039884ad58b2...`` of
top_vt_eco_03), and the kit's TT Liberty, at commit 405c6e4. A cell's
leakage is the sum of its unconditional ``leakage_power`` groups, the mean
over its input states. Taps, fill and decaps are left out. The SRAMs'
leakage is the kit's single typical view's ``cell_leakage_power``, so it is
an estimate (marked ``*``). The report::

    Partition                          State         Cells    SLVT     LVT     RVT  Leakage uW
    ------------------------------------------------------------------------------------------
    tile (one of 12)                   closed        31871   18.2%   31.3%   50.5%      107.7
                                       recovered     31871    2.0%   16.8%   81.2%       38.5
                                       saved                                             64.2%
    top's own logic                    closed        71305    9.5%   10.7%   79.8%      137.4
                                       recovered     71305    1.1%    6.9%   91.9%       45.1
                                       saved                                             67.2%
    SRAMs (8)                          closed            0       -       -       -     1031.2*
                                       recovered         0       -       -       -     1031.2*
                                       saved                                              0.0%
    block (12 tiles, top, 8 SRAMs)     closed       453757   16.8%   28.0%   55.1%     2460.5*
                                       recovered    453757    1.9%   15.2%   82.9%     1538.6*
                                       saved                                             37.5%

Every partition meets the mix required after the recovery (at most 35%
SLVT, at least 30% RVT). The logic cells of the block leak 507.4 uW after
the recovery against 1,429.3 uW closed (64.5% less); the SRAMs' estimate of
1,031.2 uW is now two thirds of the block's leakage.
