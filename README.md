# elmali-tlb

elmali-tlb is the L1 TLB of a GPU shader core in ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C).
Each cycle it takes a wave of 32 lane addresses from the address-generation unit on the west, groups
them into at most four 4 KB pages, looks the pages up in four copies of a 256-entry, 8-way
skew-associative TLB for 4 KB, 64 KB and 2 MB pages, and presents 32 physical addresses with hit,
fault and attribute bits to the L1 data cache on the east, 10 cycles after acceptance. Misses go to
the shared L2 TLB through an 8-entry miss queue, and fills are written into all four copies in the
same cycle. It is built as four hardened lookup banks (`tlb_bank`), a hardened response partition
(`tlb_resp`) and a top (`tlb_top`), with 64 SRAM macros.

![tlb_top routed (release 1.3): front end, four banks and the response, west to east](doc/images/tlb_top_routed.png)

## Status

| Release | Commit | State |
|---|---|---|
| 1.0 | 416016c | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone (run rel1, [runs/rel1-release.rst](runs/rel1-release.rst)) |
| 1.1 | bbd6f69 | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone (run rel11, [runs/rel11-release.rst](runs/rel11-release.rst)) |
| 1.2 | 6402b69 | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone (run rel12, [runs/rel12-release.rst](runs/rel12-release.rst)); the project's own release checks: 17 of 27 pass |
| 1.3 | 0ba1e88 | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone beside the checkout, the lock check run (run rel13, [runs/rel13-release.rst](runs/rel13-release.rst)); the project's own release checks: 25 of 26 pass (`hold-count` fails on the response, see Open) |

Release 1.3 is commit 0ba1e88; releases 1.2 (6402b69), 1.1 (bbd6f69) and 1.0 (416016c) stay
buildable from their commits. Release 1.3 holds run r12
([runs/r12-band-and-spare-flops.rst](runs/r12-band-and-spare-flops.rst)): the top's north band fixed
at its cause, with fences for the front end, the registers that feed the lane side-band's first
station, the stations, the main reset synchronizer and the configuration block, and global placement
that routes as it goes, in place of release 1.2's band blockage; the spare flops on the clock trees
and the scan chains, with D tied low; the top's clock tree evened out against the worst slack once
built, one of its leaves resized, and its ECO round aimed at 45 ps; the bank's ECO round aimed at
36 ps; the response's input hold repaired without a guard and mended in its ECO round. The
metal-only trial (`make trial-tlb_resp`) ran again on release 1.3's response. The figures below are
release 1.3's, from its `make signoff` and `signoff run --release` runs (run rel13, commit 0ba1e88),
unless a row names another run. The RTL is the freeze of b87aed9
([runs/f1-rtl-freeze.rst](runs/f1-rtl-freeze.rst)) with one change: the top's scan ports grew to 20
bits for an eighth clk chain.

- Closed: releases 1.0 to 1.3. For release 1.3: the whole sign-off of every level and the release
  runs (SIGNOFF PASS, the lock check run); the north band at its cause: global routing without
  overflow or allowance at every level, the band above bank 0 holding 19 repeaters and no front-end
  flop (252 and 135 in run r11's build), the blanket blockage removed; `check-buses` every row on the
  routed and the placed top (95 of 95) and `check-selftest` every bad case, the far end's included;
  the top's cell area less its spares 7,520.9 um2 (0.7% under release 1.1's), and the bank's and the
  response's within 1%; the spare flops on the clock trees and the scan chains, with the locked scan
  bench and its two selftests passing on the routed netlists and `make scan-shift-without-spares`
  retired; `check-spares`, the patch checks and the hand-off's spare list for spare flops; the
  metal-only trial on release 1.3's response (SIGNOFF PASS, frozen 8 of 8, equiv and rtl passing);
  setup at SS of every level and flat, hold at FF; power of every level within 1% of release 1.1's,
  the spares' clock power included, and the clock network's split (`make power-split`); the whole
  design's clock arrival within 35 ps at SS and 25 ps at FF; the levels' register means within 10 ps
  at FF; the bank's and the top's hold cells; the spare targets; the IR sum; the four-state reset
  check; `check-final` at every level; SLVT; the die area goals.
- Open: the response takes 1,244 hold cells against the 1,213 allowed (`make hold-count` fails, the
  only step of `make signoff` that does; release 1.2: 1,109): with the spare flops clocked, the
  register nearest the mean clock arrival, from which the input budgets count, lies 9 ps earlier at
  FF than in release 1.2, and the hold repair pads the side-band's inputs more; five settings of
  the response's port guard and hold margin were tried (run r12). The levels' register means lie
  13.8 ps apart at SS against 10 (8.0 at FF): the ECO round's resize of banks 0 and 1's leaf, meant
  to lift them at FF, lifted their registers 12.5 ps at SS where the what-if gave 9.0 ps at their
  pins. The release's layout with that entry left out (run r12, build nr) puts the means 6.6 ps
  apart at SS and 8.8 at FF, with setup +52.2 and hold +4.4 ps; dropping the entry is left for the
  next release. The top's global route overflowed by a track in the front end, on an M8 row's via
  stacks, in one of the two builds with other partition views (run r12, the bank's ECO aimed at
  20 ps). From release 1.1: the timing views leave out exceptions
  with `-through` or `-to`, and shift mode timed with the kit's Liberty leaves out the registers
  behind clock gates. See [runs/rel13-release.rst](runs/rel13-release.rst),
  [runs/r12-band-and-spare-flops.rst](runs/r12-band-and-spare-flops.rst) and the integration notes'
  list of what was not checked.

The project holds the RTL, the testbench, the constraints, the layout flow of the three levels to
GDS, the project's own checks and the hand-off views (`make handoff`, see
[doc/integration.rst](doc/integration.rst)).


| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS: whole runs bank 28 checks, response 27, top 29; release runs bank 29, response 28, top 30 (lock run and passed in each) | rel13, 0ba1e88 |
| Main clock, routed, SS, extracted, both modes | 889 ps, WNS >= 0; at least bank +18.4, response +20.0, top +45.7 ps | bank +20.6 ps, response +23.7 ps, top +52.0 ps (sign-off; release 1.2: +19.7, +32.0, +58.4) | rel13, 0ba1e88 |
| Hold at FF, both modes | >= 0 | bank +1.5 ps, response +1.6 ps, top +4.4 ps (sign-off) | rel13, 0ba1e88 |
| Flat timing across the levels, SS and FF, both modes | WNS >= 0; setup at least +34.0 ps | setup +44.1 ps, hold +1.6 ps (`make flat-timing`; release 1.2: +36.7, +1.0) | rel13, 0ba1e88 |
| Hold cells | at most 10% over release 1.1's: 283, 1,213, 3,326 | bank 280, response 1,244 (missed), top 3,297 (`make hold-count`; release 1.2: 275, 1,109, 3,205) | rel13, 0ba1e88 |
| Clock arrival across the levels | whole design within 35 ps at SS, 25 ps at FF; levels' register means within 10 ps | 344.7 to 375.9 ps at SS (31.2 ps), 201.7 to 222.6 ps at FF (21.0 ps); register means 13.8 ps apart at SS (missed), 8.0 ps at FF (18.6 and 10.1 with the banks' SRAMs as groups) | rel13, 0ba1e88 |
| Cell area and power | at most 1% over release 1.1's, less the spares: 2,139.7, 3,402.6, 7,646.8 um2; 62.44, 11.576, 298.94 mW | bank 2,136.4 um2 (2,107.0 less spares), 61.815 mW; response 3,435.6 um2 (3,386.6), 11.467 mW; top 7,704.6 um2 (7,520.9), 295.33 mW (sign-off); clock networks 1.42, 1.78 and 6.48 mW (`make power-split`) | rel13, 0ba1e88 |
| Spares | at least 1% of standard cells; every cell within 20 um of a complete group; groups legal, tied, unused, unchanged | bank 240 (1.70%), response 400 (1.61%), top 1,500 (3.26%); farthest cell 11.47, 11.62, 7.52 um; 286 spare flops clocked, on chains, unused; all PASS (`make check-spares`) | rel13, 0ba1e88 |
| Metal-only trial on the response | SIGNOFF PASS with [frozen] | SIGNOFF PASS on release 1.3's response, frozen 8 of 8, equiv 5 of 5, rtl 5 of 5: 0 cells added, removed, resized or moved, 90 nets rerouted; setup +24.1, hold +1.6 ps | t2, 0ba1e88 |
| SLVT share of cells, each level | <= 35% | bank 6.3%, response 13.5%, top 6.0% (`make check-final-LEVEL`) | rel13, 0ba1e88 |
| Cells | about 113,000 | 92,729 synthesized and 109,576 placed at RTL freeze; 127,171 routed with the trees, hold and port buffers and 2,860 spares (4 x 14,105 + 24,778 + 45,973) | f1; rel13, 0ba1e88 |
| Outline | about 2.5:1, banks about 1:2.5; die area goals | 356.0 x 131.0 um (2.72:1, 46,621 um2 of 46,650), banks 48.2 x 125.0 um (6,021 of 6,025), response 5,589 of 5,595 | rel13 (as r7) |
| Channels | <= 12 um | 8.09 to 8.12 um | r7; rel1 |
| Throughput | 1 wave a cycle | 1.000 waves a cycle (workload run) | sign-off bench, rel13 |
| Latency, every port and lane | <= 13, one value | 10 to 10 cycles; extra pass p at 10 + 5(p-1) | sign-off bench, rel13 |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100% and 100% at every level; 30 of 30 and 20 of 20 at every level | r7; rel13 (the RTL and bench are unchanged) |
| Scan | chains of at most 1,500 flops, every chain shifts | 20 of 20 chains shift in the locked bench on the routed netlists, spare flops included: bank 1,206 and 1,204, response 3 x 1,310, top 1,396 to 1,398 on clk and 78 on pclk | rel13, 0ba1e88 |
| Reset | no control output unknown | 10 of 10 control outputs known after reset and under a wave (routed, four-state) | rel13, 0ba1e88 |
| Static IR drop | <= 3% per rail; partitions 0.75%, top 2.25% | bank 0.67% and 0.71%, response 0.17% and 0.16%, top 1.30% and 1.61%; sum 1.97% and 2.32% (VDD, VSS) | rel13, 0ba1e88 |
| Router violations, LVS | none | 0 at every level; LVS clean (sign-off) | rel13, 0ba1e88 |
| Global route overflow | none over the held-back room | none at any level, no allowance, no blockage; with this release's settings and other partition views, none in one build and 1 track in the front end in another | rel13, 0ba1e88; r12 |
| Bus plan | as planned | 95 of 95 rows of `make check-buses` on the routed and the placed top; `check-selftest` 17 of 17 | rel13, 0ba1e88 |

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

- `make gds-tlb_bank`, `make gds-tlb_resp`, `make gds-tlb_top`: each level to GDS; the top takes the
  partitions' views (`make abstract-LEVEL`) and GDS. Stages run again only when their inputs change.
- `make signoff-LEVEL`: the whole sign-off run of a routed level (in run rel11, at eight jobs beside other runs, 8.5
  minutes for the bank, 10 for the response and 20 for the top); the partitions first.
- `make power-sources`: the IR feed points of every level, from the floorplans.
- `make flat-timing`: timing across the levels, from the final netlists and the sign-off parasitics.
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
- `make signoff SIGNOFF_JOBS=8`: every level rebuilt to GDS, the sign-off command whole on each, then
  the project's own checks, their selftests and the hand-off views, ending with a line for each and a
  verdict (about 95 minutes beside other runs in run rel13, from a clean clone).
- `make check-spares`: the spare targets on every level's final DEF, the spare flops' clock, scan
  enable, chain and tie among them (`make check-spares-checks`, its selftest).
- `make band-demand`: the count of a spot of the top's global route (by default the north band above
  bank 0's west half; `BAND_SPOT="x1 y1 x2 y2"` for another): cells by kind and nets by bus and
  layer against each layer's free tracks, with a picture of the band's horizontal use.
- `make trial-tlb_resp`, `make trial-signoff-tlb_resp`, `make trial-flat-timing`: the metal-only trial
  on the response, its sign-off and flat timing with it (`make eco-patch-checks`: the patch checks on
  bad patches); see [doc/integration.rst](doc/integration.rst).

Other targets: `make bench` (every testbench run in Verilator), `make -C model/murphi model` (the
protocol models, outside CI, about 2 minutes).

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off), the team's synthesis, place-and-route, simulation and equivalence tools (versions, and
which tool runs each step, in [tools/README.rst](tools/README.rst)), OpenROAD for pictures,
Verilator, Python 3.11 with KLayout's module, and rumur from Debian for the models. Make `build/` a
link to a folder under `/var/cache` before the first build; CI makes it a plain folder.
