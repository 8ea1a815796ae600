# Bujum-TFP triplet fit processor

The triplet fit processor (TFP) fits hit triplets of one tracker sector with a
multiple-scattering helix model and links them into four-hit tracks, for the
online filter ASIC of a thin-silicon tracker. Hits of a frame are binned into
eight 256x128 SRAMs, an enumerator issues every triplet of the search window
exactly once to twelve identical fit tiles, and a linker joins layer 1-2-3
and 2-3-4 triplets that share two hits and agree in curvature. The block is
implemented in ASAP7 at 1.0 GHz as two levels: the tile `tfp_tile`, hardened
once and placed twelve times, and the top `tfp_top`.

![Floorplan of the top: twelve tiles (blue) in two columns around the spine, eight SRAMs (orange) in the south band, the archive and port fences (green frames) in the margin strips, the top's own cells in grey, and the pin groups on the edges: hit (red) and archive input (purple) west, track (brown) and archive output (dark purple) east, AXI4-Lite (teal) and clocks, resets and scan (black) south; the supply mesh and wires are left out](doc/images/tfp_top_floorplan.png)

The top's clock structure (trunk, branches, taps, regional lines and scan
lock-up latches) is pictured over the floorplan in
doc/images/tfp_top_clock.png, and the routed layouts in
doc/images/tfp_top_routed.png and doc/images/tfp_tile_routed.png.

## Releases

| Release | Commit | Status | Main figures |
|---|---|---|---|
| 1.0 | d17e481 | every level SIGNOFF PASS under `--release` (release_01) | top: 71,305 own cells, 16,443 hold buffers, mean `clk` arrival 679 ps at SS and port register skew 46.7 ps in sign-off, 243.6 mW at TT |
| 1.1 | in work (layouts of commit 5323777, the top's recovery of commit 95780c2) | the top rebuilt with a new clock structure and scan order (top_route_05), then from synthesis after two RTL mends (top_rtl_01, top_relayout_01); `make signoff` of commit e9f60c0 gave SIGNOFF PASS on both tiles and passed every own check, and the closed top gave SIGNOFF OPEN, 28 checks passed and only its two clock goals open (signoff_make_04); the recovered top's first run failed its slew check, its recovery was mended, and its second run gave SIGNOFF OPEN, 29 checks passed and only the same two clock goals open (top_eco_signoff_02); `make release` has not run | see below |

Release 1.1 keeps release 1.0's tile (both layouts byte for byte), outline,
pins and constraints. It rebuilt the top's clock structure and scan order
(doc/plan.rst, section 8.6), and two defects of the top's RTL were then
mended, each with a test that fails before the mend (commit eab05e2,
top_rtl_01): a held group could stop the doublet generator for good, and a
dropped hit of a start word was also counted in the frame before. The top
was therefore built again from synthesis, with the archive's output
inverters fenced beside their pins (commit 5323777, top_relayout_01). The
mends reached the layout through synthesis, so no functional ECO or metal
patch was made for them. The figures below come from that layout (closed
top `7_eco.def` `0517d4744bda...`), built at `THREADS=8 CPUS=0-7`, and from
the own checks and sign-off runs of one `make signoff` at commit e9f60c0
(signoff_make_04), but for the recovered top, whose recovery and sign-off
were run again at commit 95780c2 (top_eco_signoff_02). The clock trials
are in top_cts_01.

| Figure | Release 1.0 | Target | Release 1.1 | Run |
|---|---|---|---|---|
| Hold buffers of the top after its ECO stage | 16,443 (19,523 in the plan's older build) | at most 9,700 | 5,457 | top_relayout_01 (`make clock-targets`) |
| Scan links carrying a hold buffer | 6,795 of 16,273 | at most 3,300 | 229, with 68 lock-up latches | top_relayout_01 (`make clock-targets`) |
| Hold buffers between `axi_clk` and `clk`, both directions | 1,155 | at most 500 | 100 | top_relayout_01 (`make clock-targets`) |
| Mean `clk` arrival at the top's registers, SS | 702 ps (679 ps in sign-off) | at most 500 ps | 649 ps (619 ps in sign-off), missed (open) | top_relayout_01 (trunk report), signoff_make_04, top_cts_01 |
| Largest difference of the three taps, SS / FF | none | at most 15 ps | 9.3 / 5.1 ps | top_relayout_01 (`make clock-targets`) |
| Port register skew | 46.7 ps (sign-off) | at most 35 ps | 46.8 ps in sign-off (37.9 ps on release 1.1's earlier layout), missed (open); own check 25.5 / 33.4 ps at SS / FF | signoff_make_04 (`make port-clocks-top`) |
| Worst crossing pair at FF, hold | not bounded | offset toward the side with more endpoints | `axi_clk` about 36 ps late; +41.2 ps from `axi_clk` to `clk`, +47.0 ps back | signoff_make_04 (`make clock-relation`) |
| Top's own logic at TT on the workload | 26.12 mW of 243.6 (clock tree and gates 5.98, hold buffers 1.37) | reported | 34.48 mW of 251.99 (clock tree and gates 12.38, hold buffers 1.49), up by 8.4 mW | signoff_make_04 (`make power-breakdown`) |
| Top's own cells / area | 71,305 / 11,503.4 um2 | none | 63,397 / 11,967.3 um2 | top_relayout_01 |
| Top's Vt recovery | 10,958 cells changed, 1.1 / 6.8 / 92.1% SLVT / LVT / RVT, leakage 137.4 to 44.3 uW | mix met | 14,501 cells changed, 1.5 / 7.5 / 91.0%, own logic's leakage 212.7 to 53.0 uW, setup +9.0 ps at SS and hold +9.8 ps at FF on the open extractor's parasitics, one swap undone for a slew limit | top_eco_signoff_02 (`make vt-eco-top`, `make vt-report`) |
| Flat timing of the closed top, func SS / FF | met | met | setup +15.6 / +201.3 ps, hold +23.8 / +7.8 ps | signoff_make_04 (`make flat-timing`) |
| Flat timing of the recovered top, func SS / FF | met | met | setup +2.8 / +191.5 ps, hold +23.5 / +7.6 ps | top_eco_signoff_02 (`make flat-timing-eco`) |
| Sign-off of the closed top | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, goals open (arrival and port skew); setup +15.1 ps at SS, hold +9.8 ps at FF, drop 1.44%, clock slew 47.7 ps at TT, 11.534 G fits/s | signoff_make_04 |
| Sign-off of the recovered top | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN: 29 checks passed, goals open (arrival and port skew); setup +6.1 ps at SS, hold +9.8 ps at FF, drop 1.43%, 246.60 mW at TT; the first run had failed its slew check at 41 scan enable pins, which the mended recovery (commit 95780c2) cleared | top_eco_signoff_02 |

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
value, with the run that gave it (records in runs/). The figures come from
release 1.1's layouts (top_relayout_01; the tile is release 1.0's, byte for
byte), from one `make signoff` at commit e9f60c0 (signoff_make_04), and
from the top's Vt recovery, its own checks and its sign-off run, made again
at commit 95780c2 on the same closed layouts (top_eco_signoff_02). Timing
is at SS (0.63 V, 100 C) and FF with scan flops, clock gates, 5% OCV
derates, 30 ps setup and 8 ps hold uncertainty, built clock trees and
extracted wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Release 1.0, every level under `--release` | SIGNOFF PASS, nothing open | commit d17e481: `tfp_tile` 28 checks, `tfp_tile_eco` 29, `tfp_top` 30, `tfp_top_eco` 31; `make release` 14,948 s | release_01 |
| Sign-off, closed tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | signoff_make_04 |
| Sign-off, closed top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, goals open (clock arrival and port skew, signoff/pending) | signoff_make_04 |
| Sign-off, recovered tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks, setup +13.7 ps at SS, hold +7.6 ps at FF | signoff_make_04 |
| Sign-off, recovered top | SIGNOFF PASS | SIGNOFF OPEN: 29 checks passed, goals open (clock arrival and port skew, signoff/pending); setup +6.1 ps at SS, hold +9.8 ps at FF | top_eco_signoff_02 |
| `make signoff` wall time | well inside a session | 13,808 s for all four levels of release 1.0 (signoff_make_02); release 1.1's closed top alone took 11,439 s and its recovered top 12,284 s | signoff_make_04, top_eco_signoff_02 |
| Setup / hold, tile | met | +73.7 ps at SS / +7.8 ps at FF, 0 TNS | signoff_make_04 |
| Setup / hold, top | met | +15.1 ps at SS / +9.8 ps at FF, 0 TNS | signoff_make_04 |
| Flat timing, closed top, func SS / FF | met | setup +15.6 / +201.3 ps, hold +23.8 / +7.8 ps, TNS 0 | signoff_make_04 (`make flat-timing`) |
| Flat timing, closed top, shift SS / FF | met | setup +3,794 / +3,952 ps, hold +23.8 / +7.8 ps, TNS 0 | signoff_make_04 |
| Flat timing, recovered top, func SS / FF | met | setup +2.8 / +191.5 ps, hold +23.5 / +7.6 ps, TNS 0 | top_eco_signoff_02 (`make flat-timing-eco`) |
| Flat timing, recovered top, shift SS / FF | met | setup +3,795 / +3,954 ps, hold +23.5 / +7.6 ps, TNS 0 | top_eco_signoff_02 |
| Port register clocks, from their mean | at most 50 ps | sign-off: top 29.5 ps (SS), 46.8 ps (FF); own check: tile 5.2 ps, top `clk` 25.5 / 33.4 ps, which reads the flow's extraction and falls about 13 ps short at FF (top_port_skew_01), `axi_clk` 3.0 ps | signoff_make_04 |
| Clock slew at the sinks, top | at most 60 ps at TT | 47.7 ps | signoff_make_04 |
| `axi_clk` at its pin against `clk` | as wide as the paths allow | 41 ps early to 47 ps late | signoff_make_04 (`make clock-relation`) |
| Static IR drop, tile / top | 0.5% / 2.5% | 0.30% / 1.39% VDD, 1.44% VSS closed, 1.36% and 1.43% recovered | signoff_make_04, top_eco_signoff_02 |
| Power at TT on the workload, top | reported | 251.99 mW closed, 246.60 mW recovered | signoff_make_04, top_eco_signoff_02 |
| Throughput at the design occupancy | at least 11.4 G fits/s | 11.534 G fits/s | signoff_make_04, bench test=workload |
| Tile latency | at most 36 cycles | 21 cycles, closed and recovered | signoff_make_04, bench test=latency |
| Tile utilization | 58% | 58% sizing, 59.6% placed, 62.5% routed | tile_place_02, signoff_make_01 |
| Plain channels between tile rows | at most 12 um | 11.84 to 11.89 um | `make check-floorplan` |
| Cells, tile (synthesized / routed) | requirements' estimate 27,000; the sign-off limits' setting 54,000, of which it allows 1.5 times synthesized (81,000) | 29,306 / 31,871 | signoff_make_04 |
| Cells, top (synthesized / routed) | requirements' estimate 17,000; the sign-off limits' setting 34,000, of which it allows 1.5 times synthesized (51,000) | 42,514 / 63,397, of which 5,457 hold buffers | signoff_make_04 (synthesized, runs/signoff.csv), top_relayout_01 (`make cell-breakdown`) |
| DRC, LVS, routing | clean | both levels clean (DRC on 348 of the top's 1,740 windows, LVS traced to cell pins), 0 router violations | signoff_make_04 |
| Vt mix of logic cells after the recovery, tile | at most 35% SLVT, at least 30% RVT | 2.0 / 16.1 / 81.9% SLVT / LVT / RVT (closed 18.2 / 31.3 / 50.5%), 12,231 cells changed | tile_vt_eco_04, signoff_make_04 (`make vt-report`) |
| Vt mix of logic cells after the recovery, top | same | 1.5 / 7.5 / 91.0% (closed 15.3 / 11.2 / 73.6%), 14,501 cells changed; block 1.9 / 14.8 / 83.2% | top_eco_signoff_02 (`make vt-report`) |
| Leakage at TT, closed / recovered | recovered by the ECO | tile 107.7 to 38.2 uW, top's own logic 212.7 to 53.0 uW, SRAMs 1,031.2 uW (estimate from their typical view), block 2,535.8 to 1,542.5 uW | top_eco_signoff_02 (`make vt-report`) |
| Coverage, tile / top | 90% lines and branches | 98.3% / 99.4% lines, 98.8% / 99.3% branches | signoff_make_04 |
| Mutants caught, tile / top | 26 of 30 and 14 of 20 | 29 and 20 / 29 and 20 | signoff_make_04 |

The top counts 63,397 routed cells of its own. With twelve tiles of 31,871
the block places 445,849 cells, against the 341,000 of the requirements'
estimate. doc/plan.rst, section 8.7, breaks the top's cells down by unit
and by kind.

## Status

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes with the exceptions table, views and supply (doc/integration.rst),
  design review (doc/design_review.rst) and test plan
  (doc/verification.rst).
- Fixed-point model (model/) with its self-checks, and the generated test
  cases (tests/cases/, from tests/gen_cases.py).
- Full-size RTL of every unit (rtl/), bit-exact to the model on every
  committed case, frozen at commit 6be1774. Changes since, each with its
  reason: the seed table's entries are 17 bits, since bit 17 was always zero
  (b547554); the doublet generator's arbiter passes a held group whose load
  waits, which had stopped the block for good, and the hit writer no longer
  counts a start word's dropped hits in the frame before (eab05e2, tests
  `held_group` and `start_drops`, top_rtl_01).
- Tile and top testbenches, passing every run in Verilator and in a
  four-state simulator, with coverage over 90% of lines and branches in CI.
- Both levels from synthesis through scan flop swap, floorplan, power grid,
  placement with scan stitching, clock tree, routing, ECO stage and GDS.
- Both closed levels signed off by one `make signoff` from a clean checkout
  (signoff_make_01): SIGNOFF PASS on `tfp_tile` and `tfp_top`, every own
  check passed (flat timing in both modes at SS and FF, port register
  clocks, clock relation, floorplan and channels, scan shift through all 32
  chains, four-state reset, Vt shares), the pending list empty.
- The Vt recovery stage on both levels (`make vt-eco-tile`,
  `make vt-eco-top`), swaps in place with no net routed again, timed on
  OpenROAD's extraction with each via's resistance, which equals the
  sign-off's (runs/top_vt_eco_05.rst), and the per-partition report
  (`make vt-report`, doc/plan.rst section 9.4).
- Hand-off views of both recovered levels (`make handoff`, doc/integration.rst
  section 8), checked for completeness and for SDC that stands alone.
- All four levels signed off by one `make signoff` from a clean checkout
  of commit 9a8bd96 (signoff_make_02, 13,808 s): SIGNOFF PASS on
  `tfp_tile`, `tfp_tile_eco`, `tfp_top` and `tfp_top_eco`, every own check
  passed, the pending list empty. The recovered tile changes 12,231 cells
  and keeps its 21-cycle latency (setup +13.7 ps at SS, hold +7.6 ps at FF);
  the recovered top changes 10,958 cells (setup +9.0 ps, hold +7.7 ps);
  both kept logic, placement, clock tree, pins and outline, and no net was
  routed again.

- Release 1.0 is commit d17e481 (release_01). From a clean clone of it,
  the four layouts were rebuilt, byte for byte as in signoff_make_02, and
  `make release` gave SIGNOFF PASS at every level with nothing open, in
  14,948 s; every own check of `make signoff` passed in the same build.
  CI passed at d17e481 in 946 s.

- Release 1.1's flow for the top (doc/plan.rst, sections 8.6 and 8.7): a
  trunk, three equal branches and regional roots built by script, trees
  below them, split clock gates, scan chains stitched again on the tree
  with lock-up latches, the SRAMs' clocks ahead of their registers and
  `axi_clk` offset toward its crossings (top_cts_01, top_route_05). After
  the RTL mends the top was built again from synthesis, with the output
  inverters of the archive fenced beside their pins (top_relayout_01).
  Every own check passed on its layouts in one `make signoff` of commit
  e9f60c0, and both tiles kept SIGNOFF PASS (signoff_make_04).
- The specification and interface state the design's real behaviour where
  they had not: the cost of a hit into the upper half of a word, the claim
  of a start word inside an open frame, when FRAMES counts, the one-edge
  difference between the three `rst_n` synchronizers, the AXI4-Lite
  readies, a write on the second `axi_clk` edge of a reset, and a bound on
  the time from a frame's end to its trailer (doc/plan.rst, section 5.6).

Open:

- `make signoff` ran as one command at 9a8bd96 (signoff_make_02), not at
  the release commit d17e481, which differs from it only in documents, run
  records and the release target; at d17e481 its steps were run one by one
  (release_01).
- Release 1.1 is not signed off. Its `make signoff` (signoff_make_04,
  commit e9f60c0) gave SIGNOFF PASS on both tiles and every own check passed,
  and the closed top gave SIGNOFF OPEN: 28 checks passed (setup +15.1 ps at
  SS, hold +9.8 ps at FF, drop 1.44%), with only its two clock goals open.
  The recovered top's first run failed its slew check at 41 scan enable
  pins behind a buffer that the recovery had swapped to RVT, since the
  recovery counted limits with `scan_en` held constant, where the layout
  tool's timer sees no transition. The recovery now counts them with the
  ports' cases lifted (commit 95780c2). The tile's recovered layout came
  out byte for byte as before, and the top's undid one swap. The recovered
  top's run on that result gave SIGNOFF OPEN: 29 checks passed (setup
  +6.1 ps at SS, hold +9.8 ps at FF), with only the same two goals open
  (top_eco_signoff_02). `make release` cannot pass while the goals are
  open, and has not run. No single `make signoff` has run at commit
  95780c2 or later, so the four levels' figures come from two runs on the
  same tile and closed top.
- The port register skew reads 46.8 ps in sign-off at FF (29.5 ps at SS)
  against the 35 ps aimed at (46.7 ps in release 1.0, 37.9 ps on release
  1.1's earlier layout), one structure tried; it stands in signoff/pending.
  Its late end is one leaf buffer of the clock gate of
  `u_archive_east.g_slice[1]`, which the tree builder put in the channel
  mouth 36 to 41 um south of its 20 registers, at a cost of about 16 ps,
  where the 2 um between the tile column and the east fence hold no cell
  (top_port_skew_01). The own check (`make port-clocks-top`) reads the
  port registers 25.5 / 33.4 ps from their mean at SS / FF, about 13 ps
  short at FF, because it reads the layout tool's extraction, where the
  trunk's long wires are faster.
- The mean `clk` arrival at the top's registers reads 619 ps at SS in
  sign-off (649 ps in the flow) against the 500 ps aimed at: three
  structures of the trunk and its regions and the tree builder's options left its RVT trees below the
  taps at 300 to 330 ps (top_cts_01); the target stands in signoff/pending
  as a goal of both tops.
- The top's own power at TT rose from 26.12 mW in release 1.0 to 34.48 mW
  (33.26 mW on release 1.1's earlier layout), as its clock tree's cells
  grew from 2,034 (mostly `BUFx6f`) to 3,585 there and 3,641 in the relaid top (mostly `BUFx12f`),
  and the gates gained 582 and 548 copies; the relaid top's own area is
  4.0% over release 1.0's (top_relayout_01).
- The relaid top's SRAM inputs took 157 hold buffers (4 in release 1.1's
  earlier layout). Its SRAM clocks lead their registers by 48 to 69 ps,
  where they led by 68 to 83, which gives the macros' hold less help; this
  was not traced further. 229 scan links carry a hold buffer (104 before),
  with 68 lock-up latches (58).
- The relaid top's own logic leaks 53.0 uW at TT after its Vt recovery,
  against 36.5 uW for release 1.1's earlier layout, at nearly the same Vt
  shares (1.5 / 7.5 / 91.0% against 1.2 / 8.5 / 90.3%); its registers,
  which the recovery does not swap, hold 30.7 uW of it. The cause was not
  traced (`make vt-report`, signoff_make_04).
- The test `held_group` is one fixed input whose hang depends on the old
  RTL's exact timing, and the testbench cannot see whether a group was held
  while its load waited, so a later timing change could let it pass without
  reaching the hazard. The bench's twelve runs took 45 s together in
  Verilator on a loaded machine, over the 40 s that the sign-off asks.
- The bound on the time from a frame's end to its trailer (specification,
  section 5.6) is derived from the RTL's register stages. It was checked
  in simulation over 5,016 frames with a probe of the issue registers that
  is not part of the project's testbenches, and no bench asserts it.
- The functional false path to `scan_out` rests on the integration rule
  that `scan_out` is not used in functional operation; it has no proof or
  bench assertion. Without it, flat timing of the recovered top at func SS
  misses at 29 of the 32 ports, by up to 757 ps (`scan_out[23]`), so the
  exception is needed as the chains end today; gating each chain's end with
  `scan_en` would remove it, at the cost of new layouts.
- The SRAM has only a typical timing view, so the SRAMs' paths, power and
  leakage are estimates at SS and FF.
- Surviving mutants and their status are listed in doc/verification.rst,
  section 5: the top's `u_sram[1].ce` stuck at 1 survives, and its
  equivalence proof was undecided. A bench check that caught it looked at
  the macro's pins, which the sign-off's rule for benches (no reaching
  inside the design) excludes, so it is not in the bench.
- DRC runs on sampled windows, and LVS traces metal to cell pins, since the
  kit has no LVS deck for these views.
- The flow's timer reads some of the recovered tile's register paths up to
  12.7 ps slower inside the top than in the tile alone (runs/top_vt_eco_01.rst).
  Its flat timing read release 1.0's recovered top at +0.9 ps where the
  sign-off read +9.0 ps: the layout tool's timer charges a gate whose two
  inputs share a net about 11 ps more than its Liberty arc on a falling
  output, where the sign-off charges nothing, so flat timing is the
  pessimistic reading there. On a rising output through such inputs the
  charge is real and the sign-off is the optimistic one; the top's 6,692
  and the tile's 3,102 such gates were not checked against the sign-off's
  near-critical paths (runs/flat_timing_02.rst).
- The closed levels and their flat timing keep the layout tool's
  extraction, which leaves out via resistance and reads long paths faster
  than the sign-off does; they were signed off on the sign-off's own
  extraction.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's and the hand-off check's self-checks, sign-off's lock,
design, bench, coverage and mutant checks on both levels, the tile through
placement with strict checks on constraints, macros and supplies, the
tile's equivalence proof, early sign-off on both levels and the floorplan
check. It passed in 1,331 s in a clean clone at commit ca37d37, beside
the recovered top's sign-off run.
Other targets are listed below.

| Target | What it builds or runs |
|---|---|
| `make signoff` | all four levels (closed tile and top, recovered tile and top) rebuilt to GDS, the sign-off command on each, one whole run at a time, and every own check below; fails if any step fails |
| `make release` | each level's release bars (`signoff run --release`), one whole run at a time, on the layouts of `make signoff`, after its record is committed; each release report replaces that level's report in build/signoff |
| `make place-tile`, `make place-top` | each level through placement, stage by stage |
| `make gds-tile`, `make gds-top` | each level through clock tree, routing, ECO stage and GDS |
| `make views-tile` | the routed tile's LEF, Liberty, netlist, SPEF and SDC for the top |
| `make flat-timing` | the routed top with every tile copy's gates and wires, both modes, SS and FF |
| `make port-clocks-tile`, `make port-clocks-top` | clock arrival at each level's port registers |
| `make clock-relation` | the slacks between `clk` and `axi_clk`, which bound their skew at the pins |
| `make scan-sim-tile`, `make scan-sim-top`, `make xcheck` | scan shift and four-state reset simulations |
| `make check-floorplan` | the floorplan and scan checks on the placed tile and on the top after its ECO stage |
| `make vt-shares` | the Vt shares of both routed levels |
| `make vt-trial-tile` | the trial Vt swap on the placed tile |
| `make ir-map` | the load and static drop of a sign-off run in 25 um squares, with pictures |
| `make cell-breakdown` | the top's cells by unit and by kind, stage by stage, and its hold buffers traced |
| `make vt-eco-tile`, `make vt-eco-views-tile` | the Vt recovery on the closed tile, its GDS and views |
| `make vt-eco-top`, `make vt-eco-views-top` | the Vt recovery on the closed top with the recovered tile's views, its GDS and views |
| `make vt-report` | Vt shares and TT leakage of each partition, before and after the recovery |
| `make flat-timing-eco`, `make vt-shares-eco` | flat timing and the Vt mix of the recovered levels |
| `make handoff` | the views for chip integration of both recovered levels, checked, in build/handoff |
| `make floorplan-picture` | the top's floorplan picture, without supply mesh and wires |
| `make clock-picture` | the top's clock structure over its floorplan |
| `make clock-targets` | the top's hold buffer, scan link, crossing and tap targets after its ECO stage |
| `make power-breakdown` | the top's own power by cell kind from a sign-off run (`SIGNOFF_DIR`) |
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
