.. ============================================================================
.. sizing_01.rst
.. Cell counts that set the number of tiles
.. ============================================================================

=====================================
sizing_01: number of tiles
=====================================

The first syntheses of the reciprocal unit, the tile and the top set the
number of tiles. The counts are given below (SS, mixed Vt, 1.0 GHz).

======================= ============ ========= ============ =====================
Unit                    Synthesized  Flops     Placed       Run
======================= ============ ========= ============ =====================
tfp_rsqrt alone         3,500        332       --           trial synthesis
tfp_tile                29,306       4,562     30,068       tile_place_02
tfp_top without tiles   42,431       --        60,715       top_place_04
======================= ============ ========= ============ =====================

The block places about 12 x 30,068 + 60,715 = 421,531 cells with twelve
tiles and about 542,000 with sixteen, so twelve is nearer the 341,000 of
the estimate, and the specification sets ``N_TILES`` to 12. The top's first
synthesis gave 81,360 cells, over the 51,000 that sign-off's size check
allows for its planned 34,000. The linker was reworked from 31,893 to
15,460 cells (per-group counts, narrow lane queues), the enumerator from
23,031 to 15,105 (four-word windows, shared outer ports) and the hit writer
from 16,014 to 8,523 (bin counts beside each layer's queue), which gave the
42,431 above.

The placed counts rest on ideal clocks. The clock trees, hold repair after
the trees and routing will add cells and are not counted yet.
