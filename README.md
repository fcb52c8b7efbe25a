# elmali-tlb

elmali-tlb is the L1 TLB of a GPU shader core in ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C).
Each cycle it takes a wave of 32 lane addresses from the address-generation unit on the west, groups
them into at most four 4 KB pages, looks the pages up in four copies of a 256-entry, 8-way
skew-associative TLB for 4 KB, 64 KB and 2 MB pages, and presents 32 physical addresses with hit,
fault and attribute bits to the L1 data cache on the east, 10 cycles after acceptance. Misses go to
the shared L2 TLB through an 8-entry miss queue, and fills are written into all four copies in the
same cycle. It is built as four hardened lookup banks (`tlb_bank`), a hardened response partition
(`tlb_resp`) and a top (`tlb_top`), with 64 SRAM macros.

![tlb_top after placement: front end, four banks and the response, west to east](doc/images/tlb_top_placed.png)

## Status

This is the trial netlist with a first routed partition. Every level is synthesized at full size and
placed on its designed floorplan, and the testbench, its mutants and the early sign-off checks pass at
every level in CI. The bank is routed to GDS and signed off on its own: its whole sign-off run gives SIGNOFF PASS
(run r3). The response stops at global route with one
overflowed edge, and the top is not routed. Neither the response nor the top, and so not the design, is signed off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Main clock, routed bank, SS, extracted | 889 ps, WNS >= 0 | bank +16.6 ps (sign-off) | r2, a8da2f6 |
| Main clock, placed, SS, 5% OCV, 27 ps uncertainty | 889 ps, WNS >= 0 | bank +44 ps, response +45 ps, top +88 ps (estimated parasitics, ideal clocks, derived port budgets) | p6, f3119d5 |
| Hold at FF | >= 0 | bank +12.3 ps (sign-off, routed); response and top not routed | r2, a8da2f6; open |
| SLVT share of cells, each level | <= 35% | bank 0.6%, response 1.0%, top 4.1% | p6, f3119d5 |
| Cells | about 113,000 | 113,636 placed (4 x 13,014 + 19,420 + 42,160) | p6, f3119d5 |
| Starting utilization, partitions | 50% | bank 51.6%, response 53.8% after placement | p6, f3119d5 |
| Outline | about 2.5:1, banks about 1:2.5 | 353.9 x 131.0 um (2.7:1), banks 48.2 x 125.0 um (1:2.6) | p3, db4846a |
| Channels | <= 12 um | 8.1 um | p3, db4846a |
| Throughput | 1 wave a cycle | 1.000 waves a cycle (workload run) | sign-off bench check, CI run on 90b5858 |
| Latency, every port and lane | <= 13, one value | 10 to 10 cycles; extra pass p at 10 + 5(p-1) | sign-off bench check, CI run on 90b5858 |
| Testbench and mutants | every run passes; 85% of 30, 70% of 20 | 12 of 12 runs at every level; mutants caught: bank 29/30 and 20/20, response 27/30 and 20/20, top 28/30 and 20/20 | sign-off bench and mutants checks, CI run on 90b5858 |
| Static IR drop | <= 3% per rail, bank share 0.75% | bank 0.67% (VDD) and 0.71% (VSS), fed where the top's M8 rows will land; response and top not run | r2, a8da2f6; open for the sum |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | bank: SIGNOFF PASS, 27 checks pass (r3, 225ba78); response and top: lock, design, bench, coverage, mutants and the early checks pass in CI, the rest not run | bank closed; response and top open |

The runs are recorded in [runs/](runs/README.rst). The open items are those of the table above.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its pipeline, floorplan, bus plan, clocking
  and power plan.
- [doc/interface.rst](doc/interface.rst): ports, registers and what happens where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/models.rst](doc/models.rst): the Murphi models of the miss, fill and invalidate protocol.
- [doc/verification.rst](doc/verification.rst): the test plan of the testbench.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at every level, the bank's flow through
placement with its checks, the equivalence proof of the placed bank against the RTL, the early
sign-off check of every level, and the floorplan target check of every placed level, and ends with
a line that counts the passed and failed steps.

Other targets: `make all` (every level to placement), `make place-tlb_bank` (one level),
`make image-tlb_top` (a picture), `make bench` (every testbench run in Verilator),
`make -C model/murphi model` (the protocol models, outside CI, about 2 minutes).

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off), the team's synthesis, place-and-route, simulation and equivalence tools (versions, and
which tool runs each step, in [tools/README.rst](tools/README.rst)), OpenROAD for pictures,
Verilator, Python 3.11, and rumur from Debian for the models. Make `build/` a link to a folder under
`/var/cache` before the first build; CI makes it a plain folder.
