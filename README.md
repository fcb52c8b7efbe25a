# elmali-tlb

elmali-tlb is the L1 TLB of a GPU shader core in ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C).
Each cycle it takes a wave of 32 lane addresses from the address-generation unit on the west, groups
them into at most four 4 KB pages, looks the pages up in four copies of a 256-entry, 8-way
skew-associative TLB for 4 KB, 64 KB and 2 MB pages, and presents 32 physical addresses with hit,
fault and attribute bits to the L1 data cache on the east, 10 cycles after acceptance. Misses go to
the shared L2 TLB through an 8-entry miss queue, and fills are written into all four copies in the
same cycle. It is built as four hardened lookup banks (`tlb_bank`), a hardened response partition
(`tlb_resp`) and a top (`tlb_top`), with 64 SRAM macros.

![tlb_top routed: front end, four banks and the response, west to east](doc/images/tlb_top_routed.png)

## Status

| Release | Commit | State |
|---|---|---|
| 1.0 | 416016c | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone (run rel1, [runs/rel1-release.rst](runs/rel1-release.rst)) |
| 1.1 | not yet | the hold-buffer and clock-tree recovery of run r9 is built and signed off level by level (commit 8878938); the clean-clone release run has not been made |

Release 1.0 is commit 416016c and stays buildable from it. Main now holds run r9
([runs/r9-hold-and-clock.rst](runs/r9-hold-and-clock.rst)): hold repair to margins derived in the
specification, only at the ends that miss them, the top's hold repaired on its extracted routes,
the response no longer clocked late, and the top's clock tree of BUFx8 and BUFx12. It takes the
hold cells from 18,700 to 5,154 and the routed cells from 138,811 to 122,792. The figures below
are r9's, from the whole sign-off runs (`--record`) and the project's checks on the build of commit
8878938, unless a row names rel1. The RTL is the freeze of b87aed9
([runs/f1-rtl-freeze.rst](runs/f1-rtl-freeze.rst)) with one change: the top's scan ports grew to 20
bits for an eighth clk chain.

The project holds the RTL, the testbench, the constraints, the layout flow of the three levels to
GDS, the project's own checks and the hand-off views (`make handoff`, see
[doc/integration.rst](doc/integration.rst)).

- Closed: release 1.0. For r9: the whole sign-off of every level (SIGNOFF PASS), flat timing in
  both modes at SS and FF, the scan shift through all 20 chains, the four-state reset check, the IR
  sum, the bus plan and the floorplan targets on the routed design; hold cells at most half of
  release 1.0's at every level (`make hold-count`); the whole design's clock arrival within 35 ps at
  SS and 25 ps at FF; cell area and power of every level at most release 1.0's; no overflow
  allowance at any level; fill_ready's budget.
- Open: release 1.1 (the clean-clone `make signoff`, `signoff run --release` at every level and
  `make handoff` from it have not been run on r9's commit); the levels' mean clock arrivals lie 14.5
  ps apart at SS against 10 (the top's tree reaches banks 2 and 3 10 ps after banks 0 and 1; five attempts recorded in run r9; within
  6.9 ps at FF); the top's setup (+45.4 ps) is above its 40 ps target but below release 1.0's
  +47.5 ps; the response's and the top's clock networks take 0.11 and 0.24 mW more than in release
  1.0; the timing views leave out exceptions with `-through` or `-to`; shift mode timed with the
  kit's Liberty leaves out the registers behind clock gates; the bank's IR margin on VSS is thin
  (0.71% against 0.75%). See [runs/r9-hold-and-clock.rst](runs/r9-hold-and-clock.rst) and the
  integration notes' list of what was not checked.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS: bank 28 checks, response 27, top 29 (whole runs); release bars not yet run on r9 (rel1: bank 29, response 28, top 30) | r9, 8878938; rel1, 416016c |
| Main clock, routed, SS, extracted, both modes | 889 ps, WNS >= 0 | bank +23.4 ps, response +25.0 ps, top +45.4 ps (sign-off, each level against the partitions' views) | r9, 8878938 |
| Hold at FF, both modes | >= 0 | bank +1.0 ps, response +2.3 ps, top +1.8 ps (sign-off; margins of 2, 2 and 6 ps over the 8 ps uncertainty spent in repair) | r9, 8878938 |
| Flat timing across the levels, SS and FF, both modes | WNS >= 0 | setup +39.0 ps, hold +1.0 ps (`make flat-timing`) | r9, 8878938 |
| Hold cells | at most half of release 1.0's: 935, 1,680, 3,930 | bank 257, response 1,103, top 3,023 (`make hold-count`; release 1.0: 1,875, 3,362, 7,861) | r9, 8878938 |
| Clock arrival across the levels | whole design within 35 ps at SS, 25 ps at FF; levels' means within 10 ps | 320.4 to 350.0 ps at SS (29.6 ps), 189.7 to 210.3 ps at FF (20.6 ps); means 14.5 ps apart at SS (missed), 6.9 ps at FF; rel1 52.2 and 35.7 ps | r9, 8878938 |
| Cell area and power | at most release 1.0's | bank 2,118.49 um2, 61.82 mW; response 3,368.88 um2, 11.461 mW; top 7,571.15 um2, 295.98 mW (sign-off); clock network 1.441, 1.886, 5.557 mW (`make power-split`) | r9, 8878938 |
| SLVT share of cells, each level | <= 35% | bank 6.0%, response 12.0%, top 4.8% (`make check-final-LEVEL`; release 1.0: 1.9%, 10.4%, 1.5%) | r9, 8878938 |
| Cells | about 113,000 | 92,729 synthesized and 109,576 placed at RTL freeze; 122,792 routed with the trees, hold and port buffers (4 x 13,972 + 24,134 + 42,770) | f1; r9 |
| Outline | about 2.5:1, banks about 1:2.5; die area goals | 356.0 x 131.0 um (2.72:1, 46,621 um2 of 46,650), banks 48.2 x 125.0 um (6,021 of 6,025), response 5,589 of 5,595 | r9 (as r7) |
| Channels | <= 12 um | 8.09 to 8.12 um | r7; rel1 |
| Throughput | 1 wave a cycle | 1.000 waves a cycle (workload run) | sign-off bench, r9 |
| Latency, every port and lane | <= 13, one value | 10 to 10 cycles; extra pass p at 10 + 5(p-1) | sign-off bench, r9 |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100% and 100% at every level; 30 of 30 and 20 of 20 at every level | r7; rel1 (the RTL and bench are unchanged) |
| Scan | chains of at most 1,500 flops, every chain shifts | 20 of 20 chains shift through the routed netlists; the top's clk chains hold 1,377 or 1,378 | r9, 8878938 |
| Reset | no control output unknown | 10 of 10 control outputs known after reset and under a wave (routed, four-state) | r9, 8878938 |
| Static IR drop | <= 3% per rail; partitions 0.75%, top 2.25% | bank 0.67% and 0.71%, response 0.19% and 0.17%, top 1.29% and 1.62%; sum 1.96% and 2.33% (VDD, VSS) | r9, 8878938 |
| Router violations, LVS | none | 0 at every level; LVS clean (sign-off) | r9, 8878938 |
| Global route overflow | none over the held-back room | none at any level, no allowance | r9, 8878938 |
| Bus plan | as planned | `make check-buses` passes on the routed top | r9, 8878938 |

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
top placed against early partition views) and the IR-sum and hold-count checks' selftests, and ends with a line that
counts the passed and failed steps.

The release flow, outside CI:

- `make gds-tlb_bank`, `make gds-tlb_resp`, `make gds-tlb_top`: each level to GDS; the top takes the
  partitions' views (`make abstract-LEVEL`) and GDS. Stages run again only when their inputs change.
- `make signoff-LEVEL`: the whole sign-off run of a routed level (in run rel1, at eight jobs beside other runs, 16
  minutes for the bank, 20 for the response and 42 for the top); the partitions first.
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
  verdict (1 h 45 min and 19.1 GB at most in run rel1, from a clean clone).

Other targets: `make bench` (every testbench run in Verilator), `make -C model/murphi model` (the
protocol models, outside CI, about 2 minutes).

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off), the team's synthesis, place-and-route, simulation and equivalence tools (versions, and
which tool runs each step, in [tools/README.rst](tools/README.rst)), OpenROAD for pictures,
Verilator, Python 3.11 with KLayout's module, and rumur from Debian for the models. Make `build/` a
link to a folder under `/var/cache` before the first build; CI makes it a plain folder.
