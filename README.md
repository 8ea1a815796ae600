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
value, with the run that gave it (records in runs/). The tile's figures come
from its layout as rebuilt byte for byte by the flow of commit 41c3a92. The
top's come from its layout of top_route_04, built by the flow of commit
41c3a92 (the sign-off configuration's pending list was emptied in a1dbca9).
Timing is at SS (0.63 V, 100 C) and FF with scan flops, clock gates, 5% OCV
derates, 30 ps setup and 8 ps hold uncertainty, built clock trees and
extracted wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | tile_signoff_04 |
| Sign-off, top | SIGNOFF PASS | not signed off: the whole run of this layout had passed 19 checks (slack and electrical among them) when this commit was made, and fails ir only on the two stale pending rows that it read at its start; the drop itself passes | top_signoff_03 |
| Setup, tile, func SS | met | +73.7 ps WNS, 0 TNS | tile_signoff_04 |
| Hold, tile, func FF | met | +7.8 ps WNS, 0 TNS | tile_signoff_04 |
| Setup / hold, top, flow's timer | met | +3.5 ps at SS / +9.0 ps at FF, 0 TNS | top_route_04 |
| Flat timing, func SS | met | setup +9.3 ps, hold +6.9 ps, TNS 0 | top_route_04 (`make flat-timing`) |
| Flat timing, func FF | met | setup +190.1 ps, hold +7.8 ps, TNS 0 | top_route_04 |
| Flat timing, shift SS / FF | met | setup +3,715 / +3,955 ps, hold +6.9 / +7.8 ps, TNS 0 | top_route_04 |
| Port register clocks, from their mean | at most 50 ps | tile 5.2 ps; top `clk` 38.7 ps (SS), 39.3 ps (FF), `axi_clk` 2.1 ps | top_route_04 (`make port-clocks-top`) |
| Clock slew at the sinks, top | at most 60 ps at TT | 40.9 ps on extracted wires (flow's report); 161 ps before | top_route_04 |
| `axi_clk` at its pin against `clk` | as wide as the paths allow | 98 ps early to 66 ps late (was 85 / 38) | top_route_04 (`make clock-relation`) |
| Static IR drop, tile | 0.5% | 0.30% | tile_signoff_04 |
| Static IR drop, top | 2.5% | 1.23% VDD, 1.23% VSS (was 3.30% / 2.58%) | top_ir_03 |
| Throughput at the design occupancy | at least 11.4 G fits/s | 11.534 G fits/s | top_signoff_03 bench, test=workload |
| Tile latency | at most 36 cycles | 21 cycles | tile_signoff_04, bench test=latency |
| Tile utilization | 58% | 58% sizing, 59.6% placed, 62.5% routed | tile_place_02, tile_signoff_04 |
| Plain channels between tile rows | at most 12 um | 11.84 to 11.89 um | `make check-floorplan` |
| Cells, tile (synthesized / routed) | 54,000 planned | 29,306 / 31,871 | tile_signoff_04 |
| Cells, top (synthesized / routed) | 34,000 planned, 51,000 at most | 42,790 / 71,325, of which 16,443 hold buffers | top_route_04 (`make cell-breakdown`) |
| DRC, LVS, routing | clean | tile clean (DRC on sampled windows, LVS traced to cell pins); top 0 router violations | tile_signoff_04, top_route_04 |
| Vt mix of routed logic cells, tile | at most 35% SLVT, at least 30% RVT after the recovery | closed 18.2 / 31.3 / 50.5% SLVT / LVT / RVT; recovered 2.0 / 15.5 / 82.5% | tile_signoff_04, tile_vt_eco_02 |
| Vt mix of routed logic cells, top | same | 9.5 / 10.7 / 79.8% (closed, no recovery yet) | top_route_04 (`make vt-shares`) |
| Leakage at TT, tile | recovered by the ECO | 107.7 uW closed, 37.9 uW recovered | tile_vt_eco_02 |
| Coverage, tile / top | 90% lines and branches | 98.3% / 99.4% lines, 98.8% / 99.3% branches | tile_signoff_04, top_signoff_02 |
| Mutants caught, tile / top | 26 of 30 and 14 of 20 | 29 and 20 / 29 and 20 | tile_signoff_04, top_signoff_03 |

The top counts 71,325 routed cells of its own; with twelve tiles of 31,871
the block places about 454,000 cells, against the 341,000 of the
requirements' estimate. doc/plan.rst, section 8.7, breaks the top's cells
down by unit and by kind.

## Status

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes with the exceptions table (doc/integration.rst), design review
  (doc/design_review.rst) and test plan (doc/verification.rst).
- Fixed-point model (model/) with its self-checks, and the generated test
  cases (tests/cases/, from tests/gen_cases.py).
- Full-size RTL of every unit (rtl/), bit-exact to the model on every
  committed case, frozen at commit 6be1774. One change since, with its
  reason: the seed table's entries are 17 bits, since bit 17 was always zero
  (b547554).
- Tile and top testbenches, passing every run in Verilator and in a
  four-state simulator, with coverage over 90% of lines and branches in CI.
- Both levels from synthesis through scan flop swap, floorplan, power grid,
  placement with scan stitching, clock tree, routing, ECO stage and GDS; the
  tile's hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC),
  with which the top is built.
- The tile, signed off with SIGNOFF PASS (tile_signoff_04).
- The top's supply grid, sized from its load map: the drop is 1.23% on each
  rail against 2.5% (top_ir_03).
- The top's clock tree: SRAM clock drivers, clock gates beside their
  registers and the `axi_clk` delay chain (top_route_04).
- Own checks on the rebuilt top (top_route_04): flat timing in both modes
  at SS and FF, port register clocks, clock relation, floorplan, scan shift
  through all 32 chains, four-state reset and the Vt shares all pass.
- The Vt recovery stage on the tile (`make vt-eco-tile`): 12,376 cells
  swapped in place, no net routed again, TT leakage down 64.8%
  (tile_vt_eco_02); the sign-off's timing and electrical groups pass on it.

Open:

- The top is not signed off. Its whole sign-off run on the layout of
  top_route_04 (top_signoff_03) was still running at this commit, with 19
  checks passed (lock, design, structure, size, bench,
  coverage, equiv, rtl, gatesim, mutants, grid, crossings, placement,
  power, lvs, electrical, parasitics, slack, corners). DRC, routing,
  clocks, the exception audits and the goals had not reported. Its ir
  check fails only because the run read the pending list before the drop
  rows were removed: both rails pass at 1.23% in that run and in top_ir_03.
  A new whole run is needed for the verdict.
- The top's Vt recovery, the hand-off views of both recovered levels, the
  Vt and leakage report per partition and the release are not built. The
  recovered tile has had only its timing and electrical groups checked.
- `make signoff` now runs the tile's sign-off beside the top's layout and
  the own checks beside the top's sign-off, but its wall time has not been
  measured in one run; the ECO levels are not part of it yet.
- The paths from `axi_clk` to `clk` still carry 1,087 hold buffers, since
  the delay chain balances the crossings at SS only. The `clk` insertion at
  the port registers is about 650 ps at SS; a faster trunk was not tried.
- The top's setup margin in the flow's timer is 3.5 ps at SS (+9.3 ps
  flat), against the 3 ps that the plan derives for a closed level.
- The SRAM has only a typical timing view, so the SRAMs' paths and power
  are estimates at SS and FF.
- Surviving mutants and their status are listed in doc/verification.rst,
  section 5: the top's `u_sram[1].ce` stuck at 1 survives, and its
  equivalence proof was undecided.
- DRC runs on sampled windows, and LVS traces metal to cell pins, since the
  kit has no LVS deck for these views.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-checks, sign-off's lock, design, bench, coverage and
mutant checks on both levels, the tile through placement with strict checks
on constraints, macros and supplies, the tile's equivalence proof, early
sign-off on both levels and the floorplan check. It passed in 1,791 s in a
clean clone at commit 7e95d76, beside a whole sign-off run of the top on
ten of the fifteen cores (1,061 s at commit 665c483 on an idle machine).
Other targets are listed below.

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
| `make ir-map` | the load and static drop of a sign-off run in 25 um squares, with pictures |
| `make cell-breakdown` | the top's cells by unit and by kind, stage by stage, and its hold buffers traced |
| `make vt-eco-tile`, `make vt-eco-views-tile` | the Vt recovery on the closed tile, its GDS and views |
| `make mutant-proof-chi2` | the equivalence proof that the tile's surviving mutant is invisible at its ports |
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
