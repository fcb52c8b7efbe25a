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
| 1.2 | 6402b69 | signed off: every level SIGNOFF PASS in `make signoff` and `signoff run --release` from a clean clone (run rel12, [runs/rel12-release.rst](runs/rel12-release.rst)); the project's own release checks: 17 of 27 pass, see Open |

Release 1.2 is commit 6402b69; releases 1.1 (bbd6f69) and 1.0 (416016c) stay buildable from their
commits. Release 1.2 holds run r11 ([runs/r11-spares.rst](runs/r11-spares.rst)): groups of spare
cells in every level (the specification's Spare cells), with a hold guard on the partitions' inputs,
a bank kept clear of spares beside its SRAMs, the top's north band held to 30% full during global
placement, two of the top's leaf buffers resized by entries that name the buffer they expect, and
the top's ECO round aimed at 55 ps. The metal-only ECO flow (`make trial-tlb_resp`, see
[doc/integration.rst](doc/integration.rst)) was rehearsed on release 1.2's response in trial t1
([runs/t1-resp-trial.rst](runs/t1-resp-trial.rst)), which is not part of the release: 32 gates
rebuilt from spares, 91 nets routed again, SIGNOFF PASS with its frozen check. The figures below are
release 1.2's, from its `make signoff` and `signoff run --release` runs (run rel12, commit 6402b69),
unless a row names another run. The RTL is the freeze of b87aed9
([runs/f1-rtl-freeze.rst](runs/f1-rtl-freeze.rst)) with one change: the top's scan ports grew to 20
bits for an eighth clk chain.

- Closed: releases 1.0, 1.1 and 1.2. For release 1.2: the whole sign-off of every level and the
  release runs (SIGNOFF PASS); the spare targets on every level's final DEF (`make check-spares`);
  the metal-only ECO flow and its trial on the response (SIGNOFF PASS, frozen 8 of 8); flat timing in
  both modes at SS and FF; the four-state reset check; the IR sum; the clock targets (whole design
  within 35 ps at SS and 25 ps at FF, the levels' register means within 10 ps); setup at SS of every
  level and flat at least release 1.1's less 5 ps and release 1.0's; hold at FF of every level and
  flat; hold cells at most 10% over release 1.1's (`make hold-count`); the bank's and the response's
  cell area and power, less the spares, at most 1% over release 1.1's, and the top's power; SLVT; the
  die area goals; no overflow allowance at any level.
- Open: the scan shift bench (locked) counts the spare flops, which stay off the chains, as scan
  flops that no chain holds and stops (`scan-shift-LEVEL` and two selftests), pending;
  `make scan-shift-without-spares` stands in, and all 20 chains shift. `check-buses` finds the far
  ends of three buses partly in channels 1, 3 and 4 (85 of the configuration bus's 256 in channel 4),
  pushed out of the north band by the blockage that ended the top's global route overflow, and
  `check-selftest` misses its far-end case since its good input is this top. The top's cell area less
  its spares is 7,683.1 um2, 1.5% over release 1.1's against 1%: its new clock tree (721 buffers at
  the tree step, 454 in a build without the band blockage) and the ECO round's 55 ps setup target. The release's floorplan checks
  ran a script that counted the spare flops as scan flops off `scan_en`; the script of 32eb9f3 passes
  on the release's layouts. Clock network power is not split this time (`make power-split` not run);
  sign-off gives 1.40, 1.76 and 6.50 mW. The bank's hold at FF is +0.3 ps and its VSS drop 0.71%
  against 0.75%. From release 1.1: the timing views leave out exceptions with `-through` or `-to`, and
  shift mode timed with the kit's Liberty leaves out the registers behind clock gates. See
  [runs/rel12-release.rst](runs/rel12-release.rst), [runs/r11-spares.rst](runs/r11-spares.rst) and
  the integration notes' list of what was not checked.

The project holds the RTL, the testbench, the constraints, the layout flow of the three levels to
GDS, the project's own checks and the hand-off views (`make handoff`, see
[doc/integration.rst](doc/integration.rst)).


| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS: whole runs bank 27 checks, response 26, top 28; release runs bank 28, response 27, top 29 (lock N/A in the clone; `signoff lock` passes in the checkout) | rel12, 6402b69 |
| Main clock, routed, SS, extracted, both modes | 889 ps, WNS >= 0; at least release 1.1's less 5 ps and release 1.0's | bank +19.7 ps, response +32.0 ps, top +58.4 ps (sign-off; release 1.1: +23.4, +25.0, +50.7; release 1.0: +14.1, +16.8, +47.5) | rel12, 6402b69 |
| Hold at FF, both modes | >= 0 | bank +0.3 ps, response +1.4 ps, top +2.7 ps (sign-off) | rel12, 6402b69 |
| Flat timing across the levels, SS and FF, both modes | WNS >= 0; setup at least +34.0 ps | setup +36.7 ps, hold +1.0 ps (`make flat-timing`; release 1.1: +39.0, +1.0) | rel12, 6402b69 |
| Hold cells | at most 10% over release 1.1's: 283, 1,213, 3,326 | bank 275, response 1,109, top 3,205 (`make hold-count`; release 1.1: 257, 1,103, 3,024) | rel12, 6402b69 |
| Clock arrival across the levels | whole design within 35 ps at SS, 25 ps at FF; levels' means within 10 ps | 340.2 to 370.0 ps at SS (29.8 ps), 202.2 to 219.3 ps at FF (17.1 ps); register means 9.1 ps apart at SS, 5.5 ps at FF (13.8 and 7.5 with the banks' SRAMs as groups) | rel12, 6402b69 |
| Cell area and power, less the spares | at most 1% over release 1.1's | bank 2,132.65 um2 (2,103.26 less spares), 61.76 mW; response 3,426.26 um2 (3,377.27), 11.372 mW; top 7,866.78 um2 (7,683.07, 1.5% over 7,571.1: missed), 296.50 mW (sign-off; spares' leakage at TT 0.0003, 0.0005, 0.0019 mW) | rel12, 6402b69 |
| Spares | at least 1% of standard cells; every cell within 20 um of a complete group; groups legal, tied only, unchanged | bank 240 (1.70%), response 400 (1.62%), top 1,500 (3.16%); farthest cell 11.25, 11.62, 7.52 um; all PASS (`make check-spares`) | rel12, 6402b69 |
| Metal-only trial on the response | SIGNOFF PASS with [frozen] | SIGNOFF PASS, frozen 8 of 8: 0 cells added, removed, resized or moved, 91 nets rerouted, V4 to M6 unchanged; setup +32.0, hold +1.4 ps | t1, d2adb7e |
| SLVT share of cells, each level | <= 35% | bank 5.6%, response 12.6%, top 1.4% (`make check-final-LEVEL`) | rel12, 6402b69 (check of 32eb9f3) |
| Cells | about 113,000 | 92,729 synthesized and 109,576 placed at RTL freeze; 128,467 routed with the trees, hold and port buffers and 2,860 spares (4 x 14,094 + 24,671 + 47,420) | f1; rel12 |
| Outline | about 2.5:1, banks about 1:2.5; die area goals | 356.0 x 131.0 um (2.72:1, 46,621 um2 of 46,650), banks 48.2 x 125.0 um (6,021 of 6,025), response 5,589 of 5,595 | rel12 (as r7) |
| Channels | <= 12 um | 8.09 to 8.12 um | r7; rel1 |
| Throughput | 1 wave a cycle | 1.000 waves a cycle (workload run) | sign-off bench, rel11 |
| Latency, every port and lane | <= 13, one value | 10 to 10 cycles; extra pass p at 10 + 5(p-1) | sign-off bench, rel11 |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100% and 100% at every level; 30 of 30 and 20 of 20 at every level | r7; rel11 (the RTL and bench are unchanged) |
| Scan | chains of at most 1,500 flops, every chain shifts | 20 of 20 chains shift through copies of the routed netlists without the spare flops (`make scan-shift-without-spares`); the locked bench refuses the netlists themselves (pending); the top's clk chains hold 1,377 or 1,378 (r9) | rel12, 6402b69 |
| Reset | no control output unknown | 10 of 10 control outputs known after reset and under a wave (routed, four-state) | rel12, 6402b69 |
| Static IR drop | <= 3% per rail; partitions 0.75%, top 2.25% | bank 0.67% and 0.71%, response 0.16% and 0.15%, top 1.34% and 1.69%; sum 2.01% and 2.39% (VDD, VSS) | rel12, 6402b69 |
| Router violations, LVS | none | 0 at every level; LVS clean (sign-off) | rel12, 6402b69 |
| Global route overflow | none over the held-back room | none at any level, no allowance (the top's north band held to 30% during global placement) | r11, rel12 |
| Bus plan | as planned | missed: `make check-buses` fails 3 of 95 rows, the far ends of lookup port 3, the lane side-band and the configuration bus partly in channels | rel12, 6402b69 |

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
  verdict (57 min and 17.7 GB at most in run rel12, from a clean clone).
- `make check-spares`: the spare targets on every level's final DEF (`make check-spares-checks`, its
  selftest); `make scan-shift-without-spares`: the scan shift on copies of the netlists without the
  spare flops.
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
