# elmali-tlb

elmali-tlb is the L1 TLB of a GPU shader core in ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C).
Each cycle it takes a wave of 32 lane addresses from the address-generation unit on the west, groups
them into at most four 4 KB pages, looks the pages up in four copies of a 256-entry, 8-way
skew-associative TLB for 4 KB, 64 KB and 2 MB pages, and presents 32 physical addresses with hit,
fault and attribute bits to the L1 data cache on the east, 10 cycles after acceptance. Misses go to
the shared L2 TLB through an 8-entry miss queue, and fills are written into all four copies in the
same cycle. It is built as four hardened lookup banks (`tlb_bank`), a hardened response partition
(`tlb_resp`) and a top (`tlb_top`), with 64 SRAM macros.

![tlb_top routed (release 1.3.2, release 1.3.1's layout): front end, four banks and the response, west to east](doc/images/tlb_top_routed.png)

## Status

| Release | Commit | State |
|---|---|---|
| 1.0 | 416016c | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone (run rel1, [runs/rel1-release.rst](runs/rel1-release.rst)) |
| 1.1 | bbd6f69 | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone (run rel11, [runs/rel11-release.rst](runs/rel11-release.rst)) |
| 1.2 | 6402b69 | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone (run rel12, [runs/rel12-release.rst](runs/rel12-release.rst)); the project's own release checks: 17 of 27 pass |
| 1.3 | 0ba1e88 | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone beside the checkout, the lock check run (run rel13, [runs/rel13-release.rst](runs/rel13-release.rst)); the project's own release checks: 25 of 26 pass (`hold-count` fails on the response), and the levels' register means 13.8 ps apart at SS; completed by 1.3.1 |
| 1.3.1 | 90170bc | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone beside the checkout, the lock check run (run rel131, [runs/rel131-release.rst](runs/rel131-release.rst)); the project's own release checks: 26 of 26 pass; two bounds of release 1.3's job missed (see Open) |
| 1.3.2 | b88b49f | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone beside the checkout, the lock check run (run rel132, [runs/rel132-release.rst](runs/rel132-release.rst)); the project's own release checks: 27 of 27 pass; release 1.3.1's layout with a metal-only patch on the response; release 1.3.1's two missed bounds unchanged (see Open) |

Release 1.3.2 is commit b88b49f; releases 1.3.1 (90170bc), 1.3 (0ba1e88), 1.2 (6402b69), 1.1 (bbd6f69)
and 1.0 (416016c) stay buildable from their commits. Release 1.3.2 is release 1.3.1's layout with a
metal-only patch on the response (`eco/tlb_resp_size_en.patch`): the fill path forms its candidate
ways from a copy of the size enables registered one edge behind the configuration register, as its
copy of the key is, so that a fill taken at the edge of a SIZE_EN write ages no way of another size
(runs r14 and rel132, [runs/r14-size-enables-and-flow-mode.rst](runs/r14-size-enables-and-flow-mode.rst)).
`make signoff` builds release 1.3.1 from its commit, applies the patch and signs off the result, and
now also times every level's final netlist in the flow's own mode, where `scan_en` is free (`make
flow-mode`). The bank and the top are release 1.3.1's layouts; the response's 11 patched nets are the
only change. The figures below are release 1.3.2's, from its `make signoff` and `signoff run
--release` runs (run rel132, commit b88b49f), unless a row names another run; where they equal
release 1.3.1's, the layout is the same. A layout of the present RTL from synthesis (`make
gds-tlb_resp`) is not the release: run r14 built one, and it did not close.

- Closed: releases 1.0 to 1.3.2. For release 1.3.2: every step of `make signoff` from a clean clone
  (27 of 27), and the release runs (SIGNOFF PASS at every level, the lock check run); the response's
  patch with its frozen check (cells added, removed, resized and moved 0; 11 nets rerouted) and its
  equivalence to the resynthesized RTL; the flow's own mode at SS and FF on every level (hold from
  `scan_en` +6.3 ps at worst); the testbench's race of SIZE_EN writes against fills, which fails on
  release 1.3.1's fill path; the hold cells of every level; the spare targets, with the six spares
  that the patch wires; setup at SS of every level and flat, hold at FF; everything closed for
  release 1.3.1 on the bank and the top, whose layouts are unchanged. Since the release, in CI: a
  second bench of the top (`tb/tlb_reset_tb.sv`, in the coverage and mutant checks of the top and
  the response) holds a miss request into a main reset and requires `miss_valid` 0 from the reset's
  fall until a miss is made after it; it fails on the RTL with the miss queue's request valid flop
  left without reset, which the main bench passes (see [doc/verification.rst](doc/verification.rst)).
- Open: the whole design's register clock arrival spans 82.9 ps at SS against 35 (70.4 ps at FF
  against 25): one spare flop, `spare_g010_flop` in channel 4's south end, no ungated register
  within 10 um, kept as a sink of the tree builder, which fed it through a leaf of its own from the
  east strip, 60 ps after every other register; without it the design spans 23.4 and 19.2 ps. A
  wider reach for joining spare flops to leaves made it worse in a scratch build (run r13). The
  top's cell area less its spares is 7,647.8 um2, 1.0 um2 over the 7,646.8 allowed (release 1.3:
  7,520.9); no other ECO aim was tried on this layout. From release 1.1: the timing views leave out
  exceptions with `-through` or `-to`, and shift mode timed with the kit's Liberty leaves out the
  registers behind clock gates. A new layout of the present RTL (run r14) did not close: the
  response's sign-off hold was -3.3 ps on side-band inputs, and the top's hold cells (2,708 to 3,917)
  and setup moved with the response's views, since the front end's address registers are clocked up
  to 33 ps after the input budgets' reference and their hold padding delays the slots' select path.
  See [runs/rel132-release.rst](runs/rel132-release.rst),
  [runs/r14-size-enables-and-flow-mode.rst](runs/r14-size-enables-and-flow-mode.rst),
  [runs/rel131-release.rst](runs/rel131-release.rst),
  [runs/r13-hold-recovery-and-front-end.rst](runs/r13-hold-recovery-and-front-end.rst) and the
  integration notes' list of what was not checked.

The project holds the RTL, the testbench, the constraints, the layout flow of the three levels to
GDS, the project's own checks and the hand-off views (`make handoff`, see
[doc/integration.rst](doc/integration.rst)).


| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS: whole runs bank 28 checks, response 28 (frozen against release 1.3.1's response), top 29; release runs bank 29, response 29, top 30 (lock run and passed in each) | rel132, b88b49f |
| Main clock, routed, SS, extracted, both modes | 889 ps, WNS >= 0; at least bank +18.4, response +20.0, top +45.7 ps | bank +20.6 ps, response +24.1 ps, top +51.5 ps (sign-off; release 1.3.1: +20.6, +24.5, +51.5) | rel132, b88b49f |
| Hold at FF, both modes | >= 0 | bank +1.5 ps, response +1.7 ps, top +3.3 ps (sign-off; release 1.3.1: +1.5, +1.6, +3.3) | rel132, b88b49f |
| Flat timing across the levels, SS and FF, both modes | WNS >= 0; setup at least +34.0 ps | setup +44.1 ps, hold +1.7 ps (`make flat-timing`; release 1.3.1: +44.1, +1.6) | rel132, b88b49f |
| Flow's own mode (`scan_en` free) at SS and FF, every level's final netlist | WNS >= 0 | setup +20.1 ps, hold +1.7 ps; from `scan_en` +8,321.4 ps setup, +6.3 ps hold (`make flow-mode`, 6 of 6 sessions) | rel132, b88b49f |
| Hold cells | at most 10% over release 1.1's: 283, 1,213, 3,326 | bank 280, response 1,163, top 2,451 (`make hold-count`; release 1.3: 280, 1,244, 3,297) | rel132, b88b49f |
| Clock arrival across the levels | whole design within 35 ps at SS, 25 ps at FF; levels' register means within 10 ps | 308.4 to 391.3 ps at SS (82.9 ps, missed), 181.4 to 251.8 ps at FF (70.4 ps, missed): one spare flop, without which 23.4 and 19.2 ps; register means 7.1 ps apart at SS, 5.4 ps at FF (11.9 and 7.5 with the banks' SRAMs as groups) | rel132, b88b49f |
| Cell area and power | at most 1% over release 1.1's, less the spares: 2,139.7, 3,402.6, 7,646.8 um2; 62.44, 11.576, 298.94 mW | bank 2,136.4 um2 (2,107.0 less spares), 61.815 mW; response 3,429.9 um2 (3,380.9), 11.459 mW; top 7,831.5 um2 (7,647.8, missed by 1.0), 295.79 mW (sign-off); clock networks 1.42, 1.78 and 6.16 mW (sign-off's clock power; `make power-split` in rel131) | rel132, b88b49f |
| Spares | at least 1% of standard cells; every cell within 20 um of a complete group; groups legal, tied, unused, unchanged | bank 240 (1.70%), response 400 (1.62%), top 1,500 (3.23%); farthest cell 11.47, 11.62, 7.52 um; 286 spare flops clocked, on chains, 284 unused; the response's patch wires 6 spares (2 flops, 2 buffers, 2 inverters); all PASS (`make check-spares`) | rel132, b88b49f |
| Metal-only trial on the response (at 90170bc) | SIGNOFF PASS with [frozen] | SIGNOFF PASS on release 1.3.1's response, frozen 8 of 8, equiv 5 of 5, rtl 5 of 5: 0 cells added, removed, resized or moved, 90 nets rerouted; setup +23.9, hold +1.6 ps | t3, 90170bc |
| SLVT share of cells, each level | <= 35% | bank 6.3%, response 13.5%, top 10.0% (`make check-final-LEVEL`) | rel132, b88b49f |
| Cells | about 113,000 | 92,729 synthesized and 109,576 placed at RTL freeze; 127,591 routed with the trees, hold and port buffers and 2,860 spares (4 x 14,105 + 24,697 + 46,474) | f1; rel132, b88b49f |
| Outline | about 2.5:1, banks about 1:2.5; die area goals | 356.0 x 131.0 um (2.72:1, 46,621 um2 of 46,650), banks 48.2 x 125.0 um (6,021 of 6,025), response 5,589 of 5,595 | rel131 (as r7) |
| Channels | <= 12 um | 8.09 to 8.12 um | r7; rel1 |
| Throughput | 1 wave a cycle | 1.000 waves a cycle (workload run) | sign-off bench, rel132 |
| Latency, every port and lane | <= 13, one value | 10 to 10 cycles; extra pass p at 10 + 5(p-1) | sign-off bench, rel132 |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100% and 100% at every level; 30 of 30 and 20 of 20 at every level | r7; rel132, b88b49f |
| Scan | chains of at most 1,500 flops, every chain shifts | 20 of 20 chains shift in the locked bench on the routed netlists, spare flops included: bank 1,206 and 1,204, response 3 x 1,310, top 1,396 to 1,398 on clk and 78 on pclk | rel132, b88b49f |
| Reset | no control output unknown | 10 of 10 control outputs known after reset and under a wave (routed, four-state) | rel132, b88b49f |
| Static IR drop | <= 3% per rail; partitions 0.75%, top 2.25% | bank 0.67% and 0.71%, response 0.17% and 0.16%, top 1.60% and 1.84%; sum 2.27% and 2.55% (VDD, VSS) | rel132, b88b49f |
| Router violations, LVS | none | 0 at every level; LVS clean (sign-off) | rel132, b88b49f |
| Global route overflow | none over the held-back room | none at any level, no allowance, no blockage; with this release's settings and other partition views, none in two other builds of the top | rel131, 90170bc; r13 |
| Bus plan | as planned | 95 of 95 rows of `make check-buses` on the routed and the placed top; `check-selftest` 17 of 17 | rel132, b88b49f |

The runs are recorded in [runs/](runs/README.rst), with excerpts of the sign-off reports.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its pipeline, floorplan, clocking, scan and
  power plan.
- [doc/bus_plan.rst](doc/bus_plan.rst): each bus that crosses the top, with its width, pins,
  stations, route and cycles.
- [doc/interface.rst](doc/interface.rst): ports, registers and what happens where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/models.rst](doc/models.rst): the Murphi models of the miss, fill and invalidate protocol.
- [doc/verification.rst](doc/verification.rst): the test plan of the testbench and the gate-level
  checks.
- [doc/integration.rst](doc/integration.rst): integration notes for the shader core: the hand-off
  views, pins, keep-outs, clocks, port budgets, resets, scan and power feed.
- [doc/budgets.rst](doc/budgets.rst): the partitions' port budgets, how each was derived, and the
  slack of the routed partitions against them.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at every level, the
bank's flow through placement with its checks, the equivalence proof of the placed bank against the
RTL, the early sign-off check of every level, the floorplan target check of every placed level (the
top placed against early partition views) and the selftests of the IR-sum, hold-count and spare
checks, and ends with a line that counts the passed and failed steps.

The release flow, outside CI:

- `make gds-tlb_bank`, `make gds-tlb_resp`, `make gds-tlb_top`: each level to GDS from the present
  RTL; the top takes the partitions' views (`make abstract-LEVEL`) and GDS. Stages run again only when
  their inputs change. The response's layout from the present RTL is not release 1.3.2's (see
  `make release-layout`).
- `make release-layout`: release 1.3.2's layout: release 1.3.1 built from its commit (90170bc) into
  `build/`, `eco/tlb_resp_size_en.patch` on the response, the response's views written again, the
  present RTL synthesized for the equivalence checks and the top's GDS merged again (see
  [doc/integration.rst](doc/integration.rst), The size enables' copy).
- `make signoff-LEVEL`: the whole sign-off run of a routed level (in run rel11, at eight jobs beside other runs, 8.5
  minutes for the bank, 10 for the response and 20 for the top); the partitions first.
- `make power-sources`: the IR feed points of every level, from the floorplans.
- `make flat-timing`: timing across the levels, from the final netlists and the sign-off parasitics.
- `make flow-mode`: every level's final netlist timed in the flow's own mode (`scan_en` free) at SS
  and FF, with the sign-off parasitics; a step of `make signoff`.
- `make ir-sum`: each rail's drop summed over the levels.
- `make scan-shift-tlb_top`, `make xcheck-gate`: the scan shift and the four-state reset check on the
  routed netlists.
- `make check-final-LEVEL`, `make check-buses`: the floorplan and Vt targets on a final DEF, and the
  routed top against the bus plan (`make check-buses-placed` for the placed one).
- `make routed-image-LEVEL`: a picture of the routed level.
- `make clock-whatif`: the clock arrival at the partitions' pins on the routed top before the ECO
  round, at SS and FF, before and after each of the top's tree-buffer sizes.
- `make power-split`, `make ir-split`: each level's sign-off power by cell class, and the top's IR
  drop split by layer with OpenROAD's solver.
- `make handoff`: the hand-off views of every level in `build/handoff/LEVEL/` (see
  [doc/integration.rst](doc/integration.rst)).
- `make signoff SIGNOFF_JOBS=8`: `make release-layout` in a clean build folder, the sign-off command
  whole on each level, then the project's own checks, their selftests and the hand-off views, with no
  stage run again, ending with a line for each and a verdict.
- `make check-spares`: the spare targets on every level's final DEF, the spare flops' clock, scan
  enable, chain and tie among them (`make check-spares-checks`, its selftest).
- `make band-demand`: the count of a spot of the top's global route (by default the north band above
  bank 0's west half; `BAND_SPOT="x1 y1 x2 y2"` for another): cells by kind and nets by bus and
  layer against each layer's free tracks, with a picture of the band's horizontal use.
- `make trial-tlb_resp`, `make trial-signoff-tlb_resp`, `make trial-flat-timing`: the metal-only trial
  on the response, its sign-off and flat timing with it, which run on release 1.3.1's build (commit
  90170bc), outside the release and CI (`make eco-patch-checks`: the patch checks on bad patches); see
  [doc/integration.rst](doc/integration.rst).

Other targets: `make bench` (every testbench run in Verilator), `make -C model/murphi model` (the
protocol models, outside CI, about 2 minutes).

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off), the team's synthesis, place-and-route, simulation and equivalence tools (versions, and
which tool runs each step, in [tools/README.rst](tools/README.rst)), OpenROAD for pictures,
Verilator, Python 3.11 with KLayout's module, and rumur from Debian for the models. Make `build/` a
link to a folder under `/var/cache` before the first build; CI makes it a plain folder.
