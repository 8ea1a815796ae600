# Bujum-TFP triplet fit processor

The triplet fit processor (TFP) fits hit triplets of one tracker sector with a
multiple-scattering helix model and links them into four-hit tracks, for the
online filter ASIC of a thin-silicon tracker. Hits of a frame are binned into
eight 256x128 SRAMs, an enumerator issues every triplet of the search window
exactly once to twelve identical fit tiles, and a linker joins layer 1-2-3
and 2-3-4 triplets that share two hits and agree in curvature. The block is
implemented in ASAP7 at 1.0 GHz as two levels: the tile `tfp_tile`, hardened
once and placed twelve times, and the top `tfp_top`.

![Placed top level: twelve tiles in two mirrored columns around the spine, SRAMs in the south band](doc/images/tfp_top_placed.png)

## Targets and results

The table gives each target of the specification against its latest measured
value, with the run that gave it (records in runs/). The tile figures come
from its whole sign-off at commit 6dee28e, which gave SIGNOFF PASS. The top's
placement figures come from the RTL of commit 4a9cb52 and the flow of commit
902e547: SS (0.63 V, 100 C) with scan flops, clock gates, 5% OCV derates and
30 ps setup uncertainty, ideal clocks and placement parasitics. Its routed
database was signed off once at commit af37fdc and failed (top_signoff_01).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, tile | met | +73.7 ps WNS, 0 TNS | tile_signoff_02 |
| Setup at SS, top | met | +50.5 ps placed; -528.6 ps in sign-off, into the tiles' inputs | top_place_04, top_signoff_01 |
| Hold at FF, top | met | -48.3 ps in sign-off, into the SRAMs' write data | top_signoff_01 |
| Hold at FF, tile | met | +7.8 ps | tile_signoff_02 |
| Hold at SS, top | met | +25.8 ps (placed) | top_place_04 |
| Reserve before the Vt recovery, tile | 100 ps at SS | +129.3 ps placed, +73.7 ps routed (open) | tile_place_02, tile_signoff_02 |
| Throughput at the design occupancy | at least 11.4 G fits/s | 11.534 G fits/s | top bench, test=workload |
| Tile latency | at most 36 cycles | 21 cycles | tile bench, test=latency |
| Tile utilization | 58% | 58% sizing, 59.6% placed | tile_place_02 |
| Plain channels between tile rows | at most 12 um | 11.88 um | floorplan check, top_place_04 |
| Cells, tile (synthesized / routed) | 54,000 planned | 29,306 / 31,871 | tile_signoff_02 |
| Cells, top (synthesized / placed) | 34,000 planned, 51,000 at most | 42,431 / 60,715 | top_place_04 |
| Static IR drop, tile | 0.5% | 0.30% | tile_signoff_02 |
| Static IR drop, top | 2.5% | not run yet | |
| DRC, LVS, routing, tile | clean | clean (DRC on 36 of 91 windows, LVS traced to cell pins) | tile_signoff_02 |
| Vt mix, routed tile | at most 35% SLVT, at least 30% RVT after the recovery | 18% SLVT, 51% RVT | tile_route_01 |
| Vt mix, placed top | same | 9.7% SLVT, 79.2% RVT | top_place_04 |
| Trial Vt swap, tile, 100 ps kept | | 9.8% SLVT, 80.9% RVT | tile_vt_trial_01 |
| Coverage, tile / top | 90% lines and branches | 98.3% / 99.4% lines, 98.8% / 99.3% branches | sign-off coverage |
| Mutants, tile / top | 26 of 30 and 14 of 20 | 29 and 20 / 29 and 19 | sign-off mutants |

The tile outline is 123.66 x 63.18 um and the top die 299.484 x 575.640 um
(doc/plan.rst, section 8). With twelve tiles the block places about 421,000
cells (12 x 30,068 + 60,715), against the 341,000 of the requirements'
estimate. Twelve tiles are the nearer of the two allowed counts (sixteen
would give about 542,000).

## Status

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes (doc/integration.rst), design review table (doc/design_review.rst)
  and test plan (doc/verification.rst).
- Fixed-point model (model/) with its self-checks, and the generated test
  cases (tests/cases/, from tests/gen_cases.py).
- Full-size RTL of every unit (rtl/), bit-exact to the model on every
  committed case.
- Tile and top testbenches, passing every run in Verilator and in a
  four-state simulator. Sign-off's lock, design, bench, coverage and mutant
  checks pass on both levels.
- Constraints by level and mode, and the flow through synthesis, scan flop
  swap, floorplan, power grid, placement and scan stitching at both levels.
  The tile's placed netlist is proved equal to its RTL. Scan shift and
  four-state reset simulations pass (runs/scan_shift_01, runs/xcheck_01).
- The tile through clock tree, routing, ECO stage, GDS and views, signed off
  with SIGNOFF PASS (runs/tile_signoff_02).

Open:

- The top is not signed off. It was routed once without violations, but the
  repair stages had read no tile or SRAM timing view, so sign-off found
  setup 528.6 ps short and 1,050 tile input pins over their slew limit.
  With the views read, repair buffers 25,637 nets into and over the tiles
  and global route overflows: bounding that repair is the next work. The
  failing items stand in signoff/pending, and the top's IR drop, port skew
  and power had not been reported when the run was stopped.
- The tile holds +73.7 ps of setup after routing on the path from
  `iss_first` to the input stage's clock gate, under the 100 ps that the
  specification keeps before the Vt recovery. The Vt recovery ECO has not
  been built.
- The tile's seed table register keeps a bit 17 that is always zero and
  that synthesis removes.
- No RTL freeze has been declared.
- Surviving mutants are listed with their reasons in doc/verification.rst,
  section 5.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-checks, sign-off's lock, design, bench, coverage and
mutant checks on both levels, the tile through placement with strict checks
on constraints, macros and supplies, the tile's equivalence proof, early
sign-off on both levels and the floorplan check, in about fourteen minutes
(805 s in a clean clone at commit af37fdc).
Other targets are listed below.

| Target | What it builds |
|---|---|
| `make place-tile`, `make place-top` | each level through placement, stage by stage |
| `make route-tile`, `make gds-tile` | the tile through clock tree, routing, ECO stage and GDS |
| `make views-tile` | the routed tile's LEF, Liberty, netlist, SPEF and SDC for the top |
| `make scan-sim-tile`, `make scan-sim-top`, `make xcheck` | scan shift and four-state reset simulations |
| `make vt-trial-tile` | the trial Vt swap on the placed tile |
| `make check-floorplan` | the floorplan and scan checks on both placed levels |
| `make pictures` | layout pictures of the placed levels |

Build products go to `build/`. The project needs the installed ASAP7 platform
of OpenROAD-flow-scripts, OpenROAD, KLayout, Verilator, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, placement and routing,
simulation and equivalence run on the tools named in tools/README.rst, which
also says which tool runs each step.
