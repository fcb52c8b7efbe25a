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
| 1.1 | bbd6f69 | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone (run rel11, [runs/rel11-release.rst](runs/rel11-release.rst)) |

Release 1.1 is commit bbd6f69; release 1.0 is commit 416016c, and each stays buildable from its
commit. Release 1.1 holds run r9 ([runs/r9-hold-and-clock.rst](runs/r9-hold-and-clock.rst)): hold
repair to margins derived in the specification, only at the ends that miss them, the top's hold
repaired on its extracted routes, the response no longer clocked late, and the top's clock tree of
BUFx8 and BUFx12; and run r10 ([runs/r10-clock-branches.rst](runs/r10-clock-branches.rst)): two of
the top's tree buffers sized in its ECO round, so that the two halves of its tree are alike and the
response's pin is fed after the banks' by the difference in their own trees. It takes the hold
cells from 18,700 to 5,155 and the routed cells from 138,811 to 122,793. The figures below are
release 1.1's, from its `make signoff` and `signoff run --release` runs (run rel11, commit bbd6f69),
unless a row names another run. The RTL is the freeze of b87aed9
([runs/f1-rtl-freeze.rst](runs/f1-rtl-freeze.rst)) with one change: the top's scan ports grew to 20
bits for an eighth clk chain.

The project holds the RTL, the testbench, the constraints, the layout flow of the three levels to
GDS, the project's own checks and the hand-off views (`make handoff`, see
[doc/integration.rst](doc/integration.rst)).

- Closed: releases 1.0 and 1.1. For release 1.1: the whole sign-off of every level and the release
  runs (SIGNOFF PASS), flat timing in both modes at SS and FF, the scan shift through all 20 chains,
  the four-state reset check, the IR sum, the bus plan and the floorplan targets on the routed
  design; hold cells at most half of release 1.0's at every level (`make hold-count`); the whole
  design's clock arrival within 35 ps at SS and 25 ps at FF, and the levels' mean arrivals within
  10 ps at both; cell area and power of every level at most release 1.0's; setup of every level and
  flat at least release 1.0's; no overflow allowance at any level; fill_ready's budget.
- Open: the response's and the top's clock networks take 0.11 and 0.24 mW more than in release 1.0
  (each level's total power is below it); the top's own register skew rose to 24.8 ps at SS (18.4 in
  run r9) with the east half's larger first buffer, inside the whole design's 25.1 ps; the timing
  views leave out exceptions with `-through` or `-to`; shift mode timed with the kit's Liberty
  leaves out the registers behind clock gates; the bank's IR margin on VSS is thin (0.71% against
  0.75%). See [runs/rel11-release.rst](runs/rel11-release.rst),
  [runs/r10-clock-branches.rst](runs/r10-clock-branches.rst) and the integration notes' list of
  what was not checked.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS: whole runs bank 28 checks, response 27, top 29; release runs bank 29, response 28, top 30 | rel11, bbd6f69 |
| Main clock, routed, SS, extracted, both modes | 889 ps, WNS >= 0 | bank +23.4 ps, response +25.0 ps, top +50.7 ps (sign-off, each level against the partitions' views; release 1.0: +14.1, +16.8, +47.5) | rel11, bbd6f69 |
| Hold at FF, both modes | >= 0 | bank +1.0 ps, response +2.3 ps, top +1.9 ps (sign-off; margins of 2, 2 and 6 ps over the 8 ps uncertainty spent in repair) | rel11, bbd6f69 |
| Flat timing across the levels, SS and FF, both modes | WNS >= 0 | setup +39.0 ps, hold +1.0 ps (`make flat-timing`; release 1.0: +24.3, +5.2) | rel11, bbd6f69 |
| Hold cells | at most half of release 1.0's: 935, 1,680, 3,930 | bank 257, response 1,103, top 3,024 (`make hold-count`; release 1.0: 1,875, 3,362, 7,861) | rel11, bbd6f69 |
| Clock arrival across the levels | whole design within 35 ps at SS, 25 ps at FF; levels' means within 10 ps | 322.4 to 347.5 ps at SS (25.1 ps), 189.6 to 210.1 ps at FF (20.6 ps); register means 6.8 ps apart at SS, 4.6 ps at FF (8.1 and 6.6 with the banks' SRAMs as groups); own skew at SS / FF: top 24.8 / 20.4, bank 13.6 / 9.8, response 14.7 / 8.2 ps; release 1.0: 52.2 and 35.7 ps, means 31.9 ps apart at SS | rel11, bbd6f69 |
| Cell area and power | at most release 1.0's | bank 2,118.49 um2, 61.82 mW; response 3,368.88 um2, 11.461 mW; top 7,571.1 um2, 295.98 mW (sign-off); clock network 1.441, 1.886, 5.554 mW (`make power-split`; release 1.0: 1.443, 1.781, 5.319) | rel11, bbd6f69 |
| SLVT share of cells, each level | <= 35% | bank 6.0%, response 12.0%, top 4.8% (`make check-final-LEVEL`; release 1.0: 1.9%, 10.4%, 1.5%) | rel11, bbd6f69 |
| Cells | about 113,000 | 92,729 synthesized and 109,576 placed at RTL freeze; 122,793 routed with the trees, hold and port buffers (4 x 13,972 + 24,134 + 42,771) | f1; r9, r10 |
| Outline | about 2.5:1, banks about 1:2.5; die area goals | 356.0 x 131.0 um (2.72:1, 46,621 um2 of 46,650), banks 48.2 x 125.0 um (6,021 of 6,025), response 5,589 of 5,595 | rel11 (as r7) |
| Channels | <= 12 um | 8.09 to 8.12 um | r7; rel1 |
| Throughput | 1 wave a cycle | 1.000 waves a cycle (workload run) | sign-off bench, rel11 |
| Latency, every port and lane | <= 13, one value | 10 to 10 cycles; extra pass p at 10 + 5(p-1) | sign-off bench, rel11 |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100% and 100% at every level; 30 of 30 and 20 of 20 at every level | r7; rel11 (the RTL and bench are unchanged) |
| Scan | chains of at most 1,500 flops, every chain shifts | 20 of 20 chains shift through the routed netlists; the top's clk chains hold 1,377 or 1,378 (r9) | rel11, bbd6f69 |
| Reset | no control output unknown | 10 of 10 control outputs known after reset and under a wave (routed, four-state) | rel11, bbd6f69 |
| Static IR drop | <= 3% per rail; partitions 0.75%, top 2.25% | bank 0.67% and 0.71%, response 0.19% and 0.17%, top 1.29% and 1.62%; sum 1.96% and 2.33% (VDD, VSS) | rel11, bbd6f69 |
| Router violations, LVS | none | 0 at every level; LVS clean (sign-off) | rel11, bbd6f69 |
| Global route overflow | none over the held-back room | none at any level, no allowance | r9, r10 |
| Bus plan | as planned | `make check-buses` passes on the routed top | rel11, bbd6f69 |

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
  verdict (50 min and 18.5 GB at most in run rel11, from a clean clone).

Other targets: `make bench` (every testbench run in Verilator), `make -C model/murphi model` (the
protocol models, outside CI, about 2 minutes).

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off), the team's synthesis, place-and-route, simulation and equivalence tools (versions, and
which tool runs each step, in [tools/README.rst](tools/README.rst)), OpenROAD for pictures,
Verilator, Python 3.11 with KLayout's module, and rumur from Debian for the models. Make `build/` a
link to a folder under `/var/cache` before the first build; CI makes it a plain folder.
