.. ============================================================================
.. top_vt_eco_02.rst
.. Vt recovery of the top on the views of the tile recovered to 15 ps
.. ============================================================================

======================================================================
top_vt_eco_02: the top's recovery on the tile recovered to 15 ps
======================================================================

The top's recovery stage was run again, unchanged (3 ps of setup at SS,
5 ps of hold at FF), on the views of the tile recovered to 15 ps
(tile_vt_eco_03), with ``make handoff THREADS=8 CPUS=0-7`` at commit
e1be20f. It changed 10,947 cells (4,921 LVT to RVT, 2,153 SLVT to LVT,
3,873 SLVT to RVT) in 670 s, routed no net again, and ended at +3.0 ps of
setup at SS and +8.7 ps of hold at FF in the flow's timer, with the shares
1.1 / 6.8 / 92.1% and 44.4 uW of leakage at TT, as in top_vt_eco_01.

Flat timing (``make flat-timing-eco``) still failed at SS in ``func``::

    func   SS  FAIL  setup      -8.0 ps        -66.5 ps     24  hold     23.6 ps        0.0 ps      0    50 s
    func   FF  PASS  setup     181.4 ps          0.0 ps      0  hold      7.7 ps        0.0 ps      0    51 s
    shift  SS  PASS  setup    3605.9 ps          0.0 ps      0  hold     23.6 ps        0.0 ps      0    41 s
    shift  FF  PASS  setup    3954.5 ps          0.0 ps      0  hold      7.7 ps        0.0 ps      0    40 s

The tile's own register paths now pass inside the top. The 24 failing
endpoints are of two kinds:

- 22 ``second_doublet[*]`` registers of the two northern tiles
  (``u_tile[10]``, ``u_tile[11]``), down to -8.0 ps, on the doublet
  broadcast from ``u_issue_pipe.tile_dbl_a_data[*]``. The top's part of
  the path is a chain of eight inverters and buffers across the spine; the
  tile's part is its input buffer, an ``AO32`` and two hold buffers. By the
  tile's timing view these paths end at the tile's ``dbl_a_data`` pins with
  +3.1 ps, so flat timing reads them up to 11.1 ps lower.
- ``arc_out_data[332]`` and ``arc_out_data[9]``, at -0.7 and -0.6 ps, paths
  of the top's own east archive stage to its ports, which the recovery left
  at +3.0 to +3.3 ps: flat timing reads them up to 3.7 ps lower, against the
  2.4 ps measured on the closed top.

The fix taken: the top's recovery keeps 5 ps of setup, and 9 ps more on
every path that ends in a tile, by 9 ps more setup uncertainty at the
tiles' clock pins in the recovery's session only (top_vt_eco_03).
