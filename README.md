# Bujum-TFP triplet fit processor

The triplet fit processor (TFP) fits hit triplets of one tracker sector with a
multiple-scattering helix model and links them into four-hit tracks, for the
online filter ASIC of a thin-silicon tracker. Hits of a frame are binned into
eight 256x128 SRAMs, an enumerator issues every triplet of the search window
exactly once to twelve identical fit tiles, and a linker joins layer 1-2-3
and 2-3-4 triplets that share two hits and agree in curvature. The block is
implemented in ASAP7 at 1.0 GHz as two levels: the tile `tfp_tile`, hardened
once and placed twelve times, and the top `tfp_top`.

![Routed top level: twelve tiles in two mirrored columns around the spine, SRAMs in the south band](doc/images/tfp_top_routed.png)
![Routed tile](doc/images/tfp_tile_routed.png)

## RTL freeze and outlines

The RTL is frozen at commit 6be1774 (doc/plan.rst, section 10). A later RTL
change needs a reason from a report, a review or a failing test. The outlines
are fixed from the freeze on, and each level's sign-off configuration holds
its die's width and height as goals:

| Level | Die | Area | Core |
|---|---|---|---|
| `tfp_tile` | 123.660 x 63.180 um | 7,812.84 um2 | 122.580 x 62.100 um |
| `tfp_top` | 299.484 x 575.640 um | 172,394.97 um2 | 297.324 x 573.480 um |

## Targets and results

The table gives each target of the specification against its latest measured
value, with the run that gave it (records in runs/). Every figure comes from
the layouts that the flow of commit 80b58a1 built in an empty build folder
from the frozen RTL: the tile's is byte for byte the one of its earlier
sign-off, and the top's is the one of top_eco_01. The flow at commit
f4e485c rebuilt both, byte for byte, in another empty build folder. Timing is at SS
(0.63 V, 100 C) and FF with scan flops, clock gates, 5% OCV derates, 30 ps
setup and 8 ps hold uncertainty, built clock trees and extracted wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | tile_signoff_03 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: static drop and clock slew at TT (open) | top_signoff_02 |
| Setup, tile, func SS | met | +73.7 ps WNS, 0 TNS | tile_signoff_03 |
| Hold, tile, func FF | met | +7.8 ps WNS, 0 TNS | tile_signoff_03 |
| Setup, top, func SS (tiles by their views) | met | +41.3 ps WNS, 0 TNS | top_eco_01, top_signoff_02 |
| Hold, top, func FF (tiles by their views) | met | +5.5 ps WNS, 0 TNS | top_eco_01, top_signoff_02 |
| Flat timing, func SS | met | setup +38.6 ps, hold +9.6 ps, TNS 0 | top_checks_02 |
| Flat timing, func FF | met | setup +214.9 ps, hold +4.3 ps, TNS 0 | top_checks_02 |
| Flat timing, shift SS / FF | met | setup +3,766 / +3,933 ps, hold +9.6 / +4.3 ps, TNS 0 | top_checks_02 |
| Reserve before the Vt recovery | 100 ps at SS | tile +73.7 ps, top +38.6 ps flat (open) | tile_signoff_03, top_checks_02 |
| Port register clocks, from their mean | at most 50 ps | tile 5.2 ps; top `clk` 40.1 ps, `axi_clk` 6.4 ps (SS) | top_checks_02 |
| Clock slew at the registers, top | at most 60 ps at TT | 160.97 ps at 51 of 16,281 pins, on the SRAMs' leaves (open) | top_signoff_02 |
| Throughput at the design occupancy | at least 11.4 G fits/s | 11.534 G fits/s | top_signoff_02, bench test=workload |
| Tile latency | at most 36 cycles | 21 cycles | tile_signoff_03, bench test=latency |
| Tile utilization | 58% | 58% sizing, 59.6% placed, 62.5% routed | tile_place_02, tile_signoff_03 |
| Plain channels between tile rows | at most 12 um | 11.84 to 11.89 um | top_checks_02 |
| Cells, tile (synthesized / routed) | 54,000 planned | 29,306 / 31,871 | tile_signoff_03 |
| Cells, top (synthesized / routed) | 34,000 planned, 51,000 at most | 42,564 / 74,770 | top_eco_01 |
| Static IR drop, tile | 0.5% | 0.30% | tile_signoff_03 |
| Static IR drop, top | 2.5% | 3.30% VDD, 2.58% VSS (open); 2.72% / 2.43% with a trial mesh at 12.5 um | top_signoff_02, top_ir_01 |
| DRC, LVS, routing | clean | clean at both levels (DRC on 36 of 91 and 348 of 1,740 windows, LVS traced to cell pins, 0 router violations) | tile_signoff_03, top_signoff_02 |
| Vt mix of routed logic cells, tile | at most 35% SLVT, at least 30% RVT after the recovery | 18.2% SLVT, 31.3% LVT, 50.5% RVT | tile_signoff_03 (`make vt-shares`) |
| Vt mix of routed logic cells, top | same | 9.2% SLVT, 10.7% LVT, 80.1% RVT | top_eco_01 (`make vt-shares`) |
| Coverage, tile / top | 90% lines and branches | 98.3% / 99.4% lines, 98.8% / 99.3% branches | tile_signoff_03, top_signoff_02 |
| Mutants caught, tile / top | 26 of 30 and 14 of 20 | 29 and 20 / 29 and 19 | tile_signoff_03, top_signoff_02 |

The top counts 74,770 routed cells of its own; with twelve tiles of 31,871
the block places about 457,000 cells, against the 341,000 of the
requirements' estimate.

## Status

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes (doc/integration.rst), design review table (doc/design_review.rst)
  and test plan (doc/verification.rst).
- Fixed-point model (model/) with its self-checks, and the generated test
  cases (tests/cases/, from tests/gen_cases.py).
- Full-size RTL of every unit (rtl/), bit-exact to the model on every
  committed case, frozen at commit 6be1774.
- Tile and top testbenches, passing every run in Verilator and in a
  four-state simulator, with coverage over 90% of lines and branches in CI.
- Both levels from synthesis through scan flop swap, floorplan, power grid,
  placement with scan stitching, clock tree, routing, ECO stage and GDS; the
  tile's hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC),
  with which the top is built.
- The tile, signed off with SIGNOFF PASS (tile_signoff_03).
- Own checks on both routed levels (top_checks_02): flat timing in both
  modes at SS and FF, port register clocks, floorplan, utilization and
  channel widths, scan shift simulation through every chain, four-state
  reset simulation and the Vt shares. Each was seen to fail on a broken
  input (ci_checks_01, flat_timing_01, scan_shift_01, xcheck_01).
- The top through the whole sign-off (top_signoff_02): 27 checks pass,
  among them slack, electrical, DRC, LVS, routing, bench, coverage,
  mutants, equivalence and the outline goals.

Open:

- The top is not signed off (top_signoff_02, SIGNOFF FAIL), with two items
  in signoff/pending:
  - its static drop is 3.30% on VDD and 2.58% on VSS against 2.5%, worst
    in the west margin strip beside the archive input fence and next
    between the south SRAMs. A mesh at half the pitch on M8 and M9
    (`make grid-trial-top`) reached 2.72% and 2.43%, so the M5 to M7
    straps there need to be closer too (top_ir_01);
  - the clock slew at TT reaches 160.97 ps against 60 on the leaf nets to
    which the flow joins the SRAMs' clock pins; each SRAM needs a clock
    driver of its own.
- The 100 ps setup reserve that the specification keeps before the Vt
  recovery is not met: the tile holds +73.7 ps, on the path from
  `iss_first` to the input stage's clock gate, and the top +38.6 ps flat.
  The top keeps only the ECO's 5 ps of hold margin (+4.3 ps flat at FF).
  The Vt recovery ECO has not been built.
- The trees of `clk` and `axi_clk` reach their registers about 380 ps
  apart at SS, so the paths between the domains carry chains of hold
  buffers, and `axi_clk` may arrive at its pin at most 38 ps after `clk`
  (doc/integration.rst, section 2).
- The SRAM has only a typical timing view, so the SRAMs' paths are
  estimates at SS and FF.
- The tile's seed table register keeps a bit 17 that is always zero and
  that synthesis removes.
- Surviving mutants are listed with their reasons in doc/verification.rst,
  section 5.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-checks, sign-off's lock, design, bench, coverage and
mutant checks on both levels, the tile through placement with strict checks
on constraints, macros and supplies, the tile's equivalence proof, early
sign-off on both levels and the floorplan check. It passed in 1,061 s in a
clean clone at commit 665c483 on an otherwise idle machine (805 s at commit
af37fdc). Other targets are listed below.

| Target | What it builds or runs |
|---|---|
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and every own check below; fails if any step fails |
| `make place-tile`, `make place-top` | each level through placement, stage by stage |
| `make gds-tile`, `make gds-top` | each level through clock tree, routing, ECO stage and GDS |
| `make views-tile` | the routed tile's LEF, Liberty, netlist, SPEF and SDC for the top |
| `make flat-timing` | the routed top with every tile copy's gates and wires, both modes, SS and FF |
| `make port-clocks-tile`, `make port-clocks-top` | clock arrival at each level's port registers |
| `make clock-relation` | the slacks between `clk` and `axi_clk`, which bound their skew at the pins |
| `make scan-sim-tile`, `make scan-sim-top`, `make xcheck` | scan shift and four-state reset simulations |
| `make check-floorplan` | the floorplan and scan checks on both placed levels |
| `make vt-shares` | the Vt shares of both routed levels |
| `make vt-trial-tile` | the trial Vt swap on the placed tile |
| `make grid-trial-top` | the trial supply mesh at `GRID_TRIAL_PITCH` on the routed top |
| `make pictures` | layout pictures of both levels |

Build products go to `build/`. Each stage runs again only when the content
of its inputs or settings changes. Layout runs take `THREADS` and `CPUS`
(four threads on cores 0-3 unless given), and repeat exactly at a fixed
thread count; the figures above were built with `THREADS=8 CPUS=0-7`.

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts,
OpenROAD, KLayout, Verilator, Python 3 with pytest, and the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off. Synthesis, placement and routing, simulation and equivalence run
on the tools named in tools/README.rst, which also says which tool runs each
step.
