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

Release 1.0 is commit 416016c, and the design is signed off: every level gives SIGNOFF PASS on its
final GDS, in the whole runs of `make signoff` and in `signoff run --release`, both from a clean
clone with an empty build folder (run rel1, [runs/rel1-release.rst](runs/rel1-release.rst)). The
release rebuilt every level to the layouts of the closure runs, the partitions of run r7 and the top
of run r8 (r7's routed top after an ECO round that took its setup margin back), with every recorded
sign-off figure equal, so the figures below are those runs', read again in rel1's reports. The RTL is the freeze of b87aed9
([runs/f1-rtl-freeze.rst](runs/f1-rtl-freeze.rst)) with one change: the top's scan ports grew to 20
bits for an eighth clk chain.

Release 1.0 holds the RTL, the testbench, the constraints, the layout flow of the three levels to
GDS, the project's own checks and the hand-off views (`make handoff`, see
[doc/integration.rst](doc/integration.rst)).

- Closed: sign-off of every level, whole and with the release bars; the project's own checks on the
  routed design (flat timing in both modes at SS and FF, the scan shift through all 20 chains, the
  four-state reset check, the IR sum, the bus plan and the floorplan targets) and their selftests;
  the hand-off views, each read back in OpenROAD and the timer.
- Open: the clock tree across corners (the top's gated branches and the response arrive later than
  the rest at FF, and hold repair adds about 7,900 cells); the timing views leave out exceptions with
  `-through` or `-to`; shift mode timed with the kit's Liberty leaves out the registers behind clock
  gates; the bank's IR margin on VSS is thin (0.71% against 0.75%). See
  [runs/r7-closure.rst](runs/r7-closure.rst), [runs/r8-eco.rst](runs/r8-eco.rst) and the integration
  notes' list of what was not checked.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS: bank 28 checks, response 27, top 29 (whole runs); with the release bars bank 29, response 28, top 30 | r7, b44159d; r8, 236111d; rel1, 416016c |
| Main clock, routed, SS, extracted, both modes | 889 ps, WNS >= 0 | bank +14.1 ps, response +16.8 ps, top +47.5 ps (sign-off, each level against the partitions' views) | r7; top r8; rel1 |
| Hold at FF, both modes | >= 0 | bank +13.4 ps, response +8.4 ps, top +5.1 ps (sign-off) | r7; top r8; rel1 |
| Flat timing across the levels, SS and FF, both modes | WNS >= 0 | setup +24.3 ps, hold +5.2 ps (`make flat-timing`) | r8, 236111d; rel1 |
| Clock arrival across the levels | not stated | 334.0 to 386.2 ps at SS (52.2 ps), 187.5 to 223.1 ps at FF (35.7 ps); the response 31.9 ps after the rest at SS | r8, 236111d; rel1 |
| SLVT share of cells, each level | <= 35% | bank 1.9%, response 10.4%, top 1.5% (final DEFs; the top had 1.3% before r8's ECO round) | r8; rel1 |
| Cells | about 113,000 | 92,729 synthesized and 109,576 placed at RTL freeze; 138,811 routed with the trees, hold and port buffers (4 x 15,607 + 26,192 + 50,191) | f1; r7; rel1 |
| Outline | about 2.5:1, banks about 1:2.5; die area goals | 356.0 x 131.0 um (2.72:1, 46,621 um2 of 46,650), banks 48.2 x 125.0 um (6,021 of 6,025), response 5,589 of 5,595 | r7; rel1 |
| Channels | <= 12 um | 8.09 to 8.12 um | r7; rel1 |
| Throughput | 1 wave a cycle | 1.000 waves a cycle (workload run) | sign-off bench, r7; rel1 |
| Latency, every port and lane | <= 13, one value | 10 to 10 cycles; extra pass p at 10 + 5(p-1) | sign-off bench, r7; rel1 |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100% and 100% at every level; 30 of 30 and 20 of 20 at every level | r7; rel1 |
| Scan | chains of at most 1,500 flops, every chain shifts | 20 of 20 chains shift through the routed netlists; the top's clk chains hold 1,377 or 1,378 | r8, 236111d; rel1 |
| Reset | no control output unknown | 10 of 10 control outputs known after reset and under a wave (routed, four-state) | r8, 236111d; rel1 |
| Static IR drop | <= 3% per rail; partitions 0.75%, top 2.25% | bank 0.67% and 0.71%, response 0.19% and 0.18%, top 1.26% and 1.56%; sum 1.93% and 2.26% (VDD, VSS) | r7; top r8; rel1 |
| Router violations, LVS | none | 0 at every level; LVS clean | r7; top r8; rel1 |
| Bus plan | as planned | `make check-buses` passes on the routed top | r8, 236111d; rel1 |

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
