.. ============================================================================
.. vt_leakage_02.rst
.. Vt shares and leakage at TT of each partition, after the third recovery
.. ============================================================================

=================================================================
vt_leakage_02: Vt shares and leakage of each partition
=================================================================

``make vt-report`` (scripts/vt_leakage.py) read the four routed DEFs, the
closed tile and top (``7_eco.def``, ``e36cbd470204...`` and
``092725c99e3f...``) and the recovered ones (``8_vt_eco.def``,
``0787eb2b8b1e...`` of tile_vt_eco_04 and ``77a0c7e05b31...`` of
top_vt_eco_05), and the kit's TT Liberty, at commit c6680cf. The method is
that of vt_leakage_01: a cell's leakage is the sum of its unconditional
``leakage_power`` groups, taps, fill and decaps are left out, and the SRAMs'
leakage is the kit's single typical view's ``cell_leakage_power``, an
estimate (marked ``*``). The report::

    Partition                          State         Cells    SLVT     LVT     RVT  Leakage uW
    ------------------------------------------------------------------------------------------
    tile (one of 12)                   closed        31871   18.2%   31.3%   50.5%      107.7
                                       recovered     31871    2.0%   16.1%   81.9%       38.2
                                       saved                                             64.5%
    top's own logic                    closed        71305    9.5%   10.7%   79.8%      137.4
                                       recovered     71305    1.1%    6.8%   92.1%       44.3
                                       saved                                             67.8%
    SRAMs (8)                          closed            0       -       -       -     1031.2*
                                       recovered         0       -       -       -     1031.2*
                                       saved                                              0.0%
    block (12 tiles, top, 8 SRAMs)     closed       453757   16.8%   28.0%   55.1%     2460.5*
                                       recovered    453757    1.9%   14.6%   83.5%     1533.8*
                                       saved                                             37.7%

Every partition meets the mix required after the recovery (at most 35%
SLVT, at least 30% RVT). The logic cells of the block leak 502.6 uW after
the recovery against 1,429.3 uW closed (64.8% less); the SRAMs' estimate of
1,031.2 uW is two thirds of the block's leakage.
