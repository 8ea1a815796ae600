.. ============================================================================
.. top_signoff_02.rst
.. Second whole sign-off of the routed top
.. ============================================================================

==========================================
top_signoff_02: second whole top sign-off
==========================================

The routed top of top_eco_01 (flow of commit 80b58a1, ``7_eco.def`` SHA-256
``4348f7d3c5c7...``, built on the tile of tile_signoff_03) was given one
whole run of the sign-off command, on fourteen cores, with the figures
recorded for later runs (runs/signoff.csv)::

    taskset -c 0-13 signoff run -j 8 signoff/tfp_top.toml --record --out build/signoff/tfp_top

It took 11,935 s, most of it in the exception audits of the two modes at SS
(about 55 minutes each, on one thread). The verdict line reads::

    SIGNOFF FAIL tfp_top (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

1 Results
=========

============ ======== ============================================================
Check        Result   Figure or note
============ ======== ============================================================
lock         PASS
size         PASS     cells inside the tiles not counted
structure    PASS     16 constant outputs and 19 unread inputs, each listed
design       PASS
bench        PASS     16 of 16 runs; 11.534 G fits/s sustained
coverage     PASS     99.4% of lines, 99.3% of branches
equiv        PASS     with ``scan_en`` at 0, scan outputs not compared
rtl          PASS     with ``scan_en`` at 0
crossings    PASS     ``clk`` and ``axi_clk`` related and timed together
placement    PASS
gatesim      PASS     24 of 24 runs
grid         PASS
mutants      PASS     29 of 30 and 19 of 20 caught
lvs          PASS     metal traced to the cells' pins; SRAM and tiles taken as LEF pins
macros       PASS
parasitics   PASS
electrical   PASS     worst slew 0.273 ns at SS against 0.320
slack        PASS     setup +41.3 ps at SS, hold +5.5 ps at FF
corners      PASS
drc          PASS     348 of 1,740 windows; 200,482 markers in 14 stock rules not judged
power        PASS     243.8 mW at TT on the workload, 217.5 mW of it in the macros
ir           FAIL     VDD 3.30%, VSS 2.58% against 2.5%
exceptions   PASS     10 exceptions, 6,402 endpoints excepted
clocks       FAIL     clock slew 160.97 ps at TT against 60 at 51 of 16,281 pins
constrained  PASS
sdc          PASS
routing      PASS     0 opens, 0 shorts, 0 violations; nothing above M7, supply to M9
levels       PASS     the tile's report says PASS
goals        PASS     fit rate, die width 299.484 um and height 575.640 um
============ ======== ============================================================

2 Failures
==========

The static drop exceeds the top's share on both rails, at the west margin
strip beside the archive input fence::

    fail drop/VDD: 3.2969 % (at most 2.5), 23.1 mV at load_slew2926 (11.745, 348.03)
    fail drop/VSS: 2.5813 % (at most 2.5), 18.1 mV at rebuffer10934 (11.772, 287.28)

Its cause and a trial mesh are given in top_ir_01.

The clock slew at TT exceeds 60 ps on the leaf nets that carry the SRAMs'
clock pins::

    fail slew/func/TT: 160.97 ps (at most 60), u_enumerator.g_port[1].u_port.data_bank$_DFF_P_/CLK; 51 of 16281 pins over

After the tree, the flow joins each SRAM's clock pin (25 fF) to the leaf
net of the nearest register on its clock. Timed in the layout tool at TT,
``clknet_leaf_153_clk`` carries the clock pins of ``u_sram[4]`` and
``u_sram[5]`` with twelve flops, 62 fF in all, from one ``BUFx4``, and
slews 160 ps at the driver (253 ps at SS). The flow's repair does not size
clock nets, and its own reports check slew at SS and FF only. The leaves of
``u_sram[3]`` (``BUFx4``) and ``u_sram[6]`` and ``u_sram[7]`` (one
``BUFx8``) give 69 to 75 ps at the SRAM pins. A buffer of its own for each
SRAM's clock pin, or a larger driver on those leaves, is the fix; it
changes the top from the clock tree on, and needs a new whole run.

Both items stand in signoff/pending with these figures.

3 Notes
=======

- The tiles are timed by their views, not flat; flat timing of the same
  database is in top_checks_02.
- Paths that touch the SRAM are estimates, since its timing view is typical
  only, and its power is what that view states.
- The record check wrote 15 figures to runs/signoff.csv and compared none,
  since it had none for the top before this run.
