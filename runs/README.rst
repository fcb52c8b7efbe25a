Runs
====

One row for each run that reached a stage worth recording. Timing is at SS with 5% OCV and 27 ps
setup uncertainty; after placement it uses estimated parasitics and ideal clocks. Hold, overflow and
DRC are "n/a" until a run reaches clock tree, global route and detailed route. A routed row gives
sign-off's extracted slack (setup at SS, hold at FF) and the router's violations under DRC. Area is
the placed cell area without macros; utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, area (um2), utilization
     - Record
   * - p1
     - before db4846a
     - tlb_bank
     - placement
     - +128
     - 0
     - n/a
     - n/a
     - n/a
     - 12,929, 2,017, 51.6%
     - `p1-first-placement.rst`_
   * - p1
     - before db4846a
     - tlb_resp
     - placement
     - +79
     - 0
     - n/a
     - n/a
     - n/a
     - 19,457, 3,003, 53.8%
     - `p1-first-placement.rst`_
   * - p1
     - before 92883bb
     - tlb_top
     - placement
     - -3,209
     - -108,552
     - n/a
     - n/a
     - n/a
     - 41,643, 7,522, 79.7%
     - `p1-first-placement.rst`_
   * - p2
     - before b87aed9
     - tlb_top
     - placement
     - -3,146
     - -6,287
     - n/a
     - n/a
     - n/a
     - 40,168, n/r, 44.6% of the free area
     - `p2-apb-outputs.rst`_
   * - p3
     - db4846a
     - tlb_bank
     - placement
     - +96
     - 0
     - n/a
     - n/a
     - n/a
     - 12,914, 2,017, 51.6%
     - `p3-outline.rst`_
   * - p3
     - db4846a
     - tlb_resp
     - placement
     - +78
     - 0
     - n/a
     - n/a
     - n/a
     - 19,398, 2,996, 53.6%
     - `p3-outline.rst`_
   * - p3
     - db4846a
     - tlb_top
     - placement
     - +65
     - 0
     - n/a
     - n/a
     - n/a
     - 42,245, 7,787, 80.8%
     - `p3-outline.rst`_

   * - p6
     - f3119d5
     - tlb_bank
     - placement
     - +44
     - 0
     - n/a
     - n/a
     - n/a
     - 13,014, n/r, 51.6%
     - `p4-budgets.rst`_
   * - p6
     - f3119d5
     - tlb_resp
     - placement
     - +45
     - 0
     - n/a
     - n/a
     - n/a
     - 19,420, n/r, 53.8%
     - `p4-budgets.rst`_
   * - p6
     - f3119d5
     - tlb_top
     - placement
     - +88
     - 0
     - n/a
     - n/a
     - n/a
     - 42,160, n/r, 80.9%
     - `p4-budgets.rst`_

   * - r1
     - aba5e7d
     - tlb_bank
     - GDS and sign-off
     - +7.8
     - 0
     - +13.5
     - 0
     - 0
     - 15,507, 2,280, 55.9%
     - `r1-tlb_bank-first-route.rst`_
   * - r1
     - aba5e7d
     - tlb_resp
     - clock tree; global route overflows
     - +1.0
     - 0
     - +10.0
     - 1 edge
     - n/a
     - 23,518, 3,376, 60.4%
     - `r1-tlb_resp-first-route.rst`_
   * - r2
     - a8da2f6
     - tlb_bank
     - GDS and sign-off (ir, timing, routing, drc, lvs, grid, macros)
     - +16.6
     - 0
     - +12.3
     - 0
     - 0
     - 15,514, 2,281, 56.0%
     - `r2-tlb_bank-ir.rst`_
   * - r3
     - 225ba78
     - tlb_bank
     - whole sign-off: SIGNOFF PASS
     - +16.6
     - 0
     - +12.3
     - 0
     - 0
     - 12,202 synthesized, 2,250, n/r
     - `r3-tlb_bank-signoff.rst`_

   * - r4
     - 6a1a3e9
     - tlb_bank
     - whole sign-off: SIGNOFF PASS
     - +14.1
     - 0
     - +13.4
     - 0
     - 0
     - 12,202 synthesized, 2,250, 56.0% routed
     - `r4-partitions-signoff.rst`_
   * - r4
     - 6a1a3e9
     - tlb_resp
     - whole sign-off: SIGNOFF PASS
     - +11.6
     - 0
     - +8.7
     - 0
     - 0
     - 18,498 synthesized, 3,492, 63.1% routed
     - `r4-partitions-signoff.rst`_

   * - r5
     - 6a1a3e9
     - tlb_top
     - whole sign-off: FAIL on 8 checks
     - +26.5
     - 0
     - +5.3
     - 2, then 5 tracks (allowance 10)
     - 203
     - 46,940 routed, 7,697, 81.1% with partitions
     - `r5-tlb_top-first-route.rst`_
   * - r6
     - b87755f
     - tlb_top
     - whole sign-off: FAIL on routing, ir, lvs
     - +40.5
     - 0
     - +4.7
     - 3, then 1 track (allowance 10)
     - 9
     - 49,346 routed, 7,945, 81.1% with partitions
     - `r6-tlb_top-signoff.rst`_

   * - r7
     - b44159d
     - tlb_bank
     - whole sign-off: PASS (r4's GDS, cut supply pins in its abstract)
     - +14.1
     - 0
     - +13.4
     - none
     - 0
     - 15,607 routed, 2,250
     - `r7-closure.rst`_
   * - r7
     - b44159d
     - tlb_resp
     - whole sign-off: PASS (pins replanned)
     - +16.8
     - 0
     - +8.4
     - 1 track, then none
     - 0
     - 26,192 routed, 3,534, 63.8%
     - `r7-closure.rst`_
   * - r7
     - eae8d6c
     - tlb_top
     - whole sign-off: PASS
     - +25.9
     - 0
     - +4.9
     - 4, then 5 tracks (allowance 10)
     - 0
     - 50,191 routed, 7,837, 80.9% with partitions
     - `r7-closure.rst`_

   * - r8
     - 236111d
     - tlb_top
     - whole sign-off: PASS (r7's top after an ECO round to 40 ps)
     - +47.5
     - 0
     - +5.1
     - as r7
     - 0
     - 50,191 routed, 7,837, 80.9% with partitions
     - `r8-eco.rst`_
   * - rel1
     - 416016c
     - tlb_bank
     - release 1.0 from a clean clone: make signoff and signoff run --release, PASS (GDS of r7, top of r8)
     - +14.1
     - 0
     - +13.4
     - none
     - 0
     - 15,607 routed, 2,250, 56.0%
     - `rel1-release.rst`_
   * - rel1
     - 416016c
     - tlb_resp
     - release 1.0 from a clean clone: make signoff and signoff run --release, PASS (GDS of r7, top of r8)
     - +16.8
     - 0
     - +8.4
     - none
     - 0
     - 26,192 routed, 3,534, 63.8%
     - `rel1-release.rst`_
   * - rel1
     - 416016c
     - tlb_top
     - release 1.0 from a clean clone: make signoff and signoff run --release, PASS (GDS of r7, top of r8)
     - +47.5
     - 0
     - +5.1
     - 10 tracks, within the allowance of 10
     - 0
     - 50,191 routed, 7,837, 80.9% with partitions
     - `rel1-release.rst`_
   * - r9
     - 8878938
     - tlb_bank
     - whole sign-off: PASS (hold repaired to a 2 ps margin, ends that miss it only)
     - +23.4
     - 0
     - +1.0
     - none
     - 0
     - 13,972 routed, 2,118
     - `r9-hold-and-clock.rst`_
   * - r9
     - 8878938
     - tlb_resp
     - whole sign-off: PASS (not clocked late; L2 TLB inputs at 510 ps)
     - +25.0
     - 0
     - +2.3
     - none, no allowance
     - 0
     - 24,134 routed, 3,369
     - `r9-hold-and-clock.rst`_
   * - r9
     - 8878938
     - tlb_top
     - whole sign-off: PASS (tree of BUFx8 and BUFx12, hold repaired in the ECO round to 6 ps)
     - +45.4
     - 0
     - +1.8
     - none, no allowance
     - 0
     - 42,770 routed, 7,571
     - `r9-hold-and-clock.rst`_
   * - t1
     - 9fd4bd2
     - tlb_top
     - trial, routed, not signed off: BUFx4 ahead of the response's and banks 0 and 1's clock pins; means 20.4 ps apart at SS, dropped
     - +39.0 (flat)
     - 0
     - +1.0 (flat)
     - none
     - 0
     - 3,048 hold cells
     - `r9-hold-and-clock.rst`_
   * - t2
     - 45da641
     - every level
     - trial, routed, not signed off: the tree's skew target at 8 ps; every GDS equal to r9's, dropped
     - +39.0 (flat)
     - 0
     - +1.0 (flat)
     - none
     - 0
     - as r9
     - `r9-hold-and-clock.rst`_
   * - r10
     - 5fd9788
     - tlb_top
     - whole sign-off: PASS (the east half's first tree buffer a BUFx12, the response's leaf a BUFx4, in the ECO round)
     - +50.7
     - 0
     - +1.9
     - none, no allowance
     - 0
     - 42,771 routed, 7,571
     - `r10-clock-branches.rst`_
   * - t3
     - before 9480860
     - tlb_top
     - trial, global route: the two tree-buffer sizes in the clock tree step; overflowed by 1 track on 1 edge, dropped
     - n/a
     - n/a
     - n/a
     - 1 track on 1 edge
     - n/a
     - n/a
     - `r10-clock-branches.rst`_
   * - rel11
     - bbd6f69
     - tlb_bank
     - release 1.1: make signoff and --release PASS (29 checks)
     - +23.4
     - 0
     - +1.0
     - none
     - 0
     - 13,972 routed, 2,118
     - `rel11-release.rst`_
   * - rel11
     - bbd6f69
     - tlb_resp
     - release 1.1: make signoff and --release PASS (28 checks)
     - +25.0
     - 0
     - +2.3
     - none, no allowance
     - 0
     - 24,134 routed, 3,369
     - `rel11-release.rst`_
   * - rel11
     - bbd6f69
     - tlb_top
     - release 1.1: make signoff and --release PASS (30 checks)
     - +50.7
     - 0
     - +1.9
     - none, no allowance
     - 0
     - 42,771 routed, 7,571
     - `rel11-release.rst`_
   * - rel11a
     - 9275915
     - every level
     - release start on run r9's layouts, stopped: the bank's --release run passed, the response's whole run was stopped for run r10
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - as r9
     - `rel11-release.rst`_
   * - r11a
     - b79b57e + spares
     - every level
     - first build with spares: whole sign-off of bank (record only: cell area) and response (hold -2.9 ps at FF), top routed
     - +16.6 / +18.8 (flow) / n/a
     - 0
     - -2.9 (response)
     - none
     - 0
     - bank 335, response 1,019, top 3,366 hold cells
     - `r11-spares.rst`_
   * - r11b
     - b79b57e + spares
     - tlb_bank
     - 4 um spare clearance from the SRAMs: 24 groups
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 274 hold cells
     - `r11-spares.rst`_
   * - r11c
     - b79b57e + spares
     - tlb_resp
     - hold margins 5, 6, 7 ps and input guards 5, 6 ps; guard 5 kept
     - n/a
     - n/a
     - n/a
     - 1 track at margin 6, 7 and guard 6
     - 0
     - 1,162 (margin 5), 1,109 (guard 5) hold cells
     - `r11-spares.rst`_
   * - r11d
     - b29471d
     - every level
     - whole sign-off of bank (hold -0.5 ps on scan_in[1]), response PASS, top with the band blockage above bank 0 (levels and record only, setup +45.2)
     - +16.6 / +32.0 / +45.2
     - 0
     - -0.5 / +1.4 / +4.3
     - none
     - 0
     - top 3,706 hold cells, 746 tree buffers
     - `r11-spares.rst`_
   * - r11e
     - b29471d and later
     - tlb_top
     - sixteen global routes: densities 0.50 to 0.65, layer and region adjustments, rounds, no spares, plain and routability-driven routes, band blockages; band at 30% from channel 0 to x 300 kept
     - n/a
     - n/a
     - n/a
     - 1 to 12 tracks, then none
     - n/a
     - see the record
     - `r11-spares.rst`_
   * - r11f
     - b29471d and later
     - tlb_bank
     - ECO round to 20 ps (flow 19.7) and to 25 ps with ten times the area share (flow 18.0); 20 ps kept
     - +19.7
     - 0
     - +0.3
     - none
     - 0
     - 275 hold cells
     - `r11-spares.rst`_
   * - r11g
     - before d2adb7e
     - tlb_top
     - whole sign-off with the band blockage to x 300 and the round at 40 ps: PASS, setup +37.2; then the round at 50 and 55 ps (--only slack +46.2, +52.3) and banks 2 and 3's leaf a BUFx4 (+58.4); the first round on the new tree stopped on a clock resize entry
     - +58.4
     - 0
     - +2.7
     - none, no allowance
     - 0
     - 3,205 hold cells
     - `r11-spares.rst`_
   * - t1
     - d2adb7e
     - tlb_resp_trial
     - trial metal-only change: 32 gates rebuilt from spares, 91 nets rerouted; whole sign-off PASS, frozen 8 of 8
     - +32.0
     - 0
     - +1.4
     - n/a
     - 0
     - 0 cells added, moved or resized
     - `t1-resp-trial.rst`_
   * - rel12
     - 6402b69
     - tlb_bank
     - release 1.2: make signoff and --release PASS (28 checks); the project's own checks 17 of 27 (see the record)
     - +19.7
     - 0
     - +0.3
     - none
     - 0
     - 14,094 routed, 2,133
     - `rel12-release.rst`_
   * - rel12
     - 6402b69
     - tlb_resp
     - release 1.2: make signoff and --release PASS (27 checks)
     - +32.0
     - 0
     - +1.4
     - none, no allowance
     - 0
     - 24,671 routed, 3,426
     - `rel12-release.rst`_
   * - rel12
     - 6402b69
     - tlb_top
     - release 1.2: make signoff and --release PASS (29 checks)
     - +58.4
     - 0
     - +2.7
     - none, no allowance
     - 0
     - 47,420 routed, 7,867
     - `rel12-release.rst`_
   * - rel12a
     - d2adb7e, 6402b69
     - every level
     - release starts stopped during the build and the bank's sign-off (a stray process in the build folder)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rel12-release.rst`_
   * - r12a
     - 58497a8 + spare flops on the trees and chains
     - every level
     - front end fenced below the north band, no blockage: whole sign-off --only slack, flat timing
     - +21.7 / +32.5 / +40.6
     - 0
     - +1.6 / +1.4 / +3.8
     - none, no allowance
     - n/a
     - flat +26.3 ps; register means 14.9 ps apart at SS; band above bank 0: 36 repeaters (252 in r11)
     - `r12-band-and-spare-flops.rst`_
   * - r12b
     - as r12a
     - tlb_top
     - n0: no fence (FRONT_END_FENCE=0): band count and global route
     - n/a
     - n/a
     - n/a
     - 1 track (front end, M8 row)
     - n/a
     - band above bank 0: 129 repeaters, 89 front-end flops
     - `r12-band-and-spare-flops.rst`_
   * - r12c
     - as r12a + reset fence
     - tlb_top
     - tree leaves fixed at 16, 24, 32 registers; stations in the middle band; front end to the top edge
     - n/a
     - n/a
     - n/a
     - 1 to 4 tracks in 5 of 8 builds
     - n/a
     - tree 462 to 937 buffers
     - `r12-band-and-spare-flops.rst`_
   * - r12d
     - as r12c + placement routing
     - every level
     - routability, bank ECO aims 36 to 45, response guards 0 to 5 ps (whole sign-off --only slack of four responses)
     - +18.4 to +23.7 (response)
     - 0
     - -0.2 to +1.3 (response)
     - 2 of 6 builds 1 track
     - n/a
     - response 1,238 to 1,667 hold cells
     - `r12-band-and-spare-flops.rst`_
   * - r12e
     - as r12d + side-band registers in the middle band
     - every level
     - spare flops after the tree, tree evened out (whole sign-off --only slack, flat timing of one build)
     - +20.6 / +21.0 / +54.8
     - 0
     - +1.5 / +0.6 / +4.6
     - 2 of 14 builds 1 or 3 tracks (front end, M8 rows)
     - n/a
     - flat +44.0 ps; whole-design clock spread 83.8 ps at SS (far spare flops)
     - `r12-band-and-spare-flops.rst`_
   * - r12f
     - 8065002 with ECO aim 55
     - every level
     - last build with the configuration fenced: whole sign-off of bank and response PASS; the top's with ECO aim 55 stopped for the release after 20 checks passed, lvs, power and ir among them (IR 1.30% and 1.63%)
     - +20.6 / +23.7 / +52.6
     - 0
     - +1.5 / +1.6 / +4.4
     - none, no allowance
     - 0
     - bank 2,136.4 um2, 61.815 mW; response 3,435.6 um2, 11.467 mW; top hold cells 3,261
     - `r12-band-and-spare-flops.rst`_
   * - r12g
     - 8065002 with ECO aims 45, 65
     - tlb_top
     - ECO aims on the last build (sign-off --only slack, placement at 45)
     - +52.0 (aim 45)
     - 0
     - +4.4
     - none (same global route)
     - n/a
     - 7,704.6 um2 at 45; 3,297 hold cells
     - `r12-band-and-spare-flops.rst`_
   * - r12h
     - 8065002 with other partition views
     - tlb_top
     - bank ECO aim 20; response port guard 5 ps
     - n/a
     - n/a
     - n/a
     - 1 track (front end, M8 row) with the bank at 20; none with the guard
     - n/a
     - global route only
     - `r12-band-and-spare-flops.rst`_
   * - r12i
     - 0ba1e88 without the top's clock resize
     - tlb_top
     - nr: the release's layout with the resize entry left out (sign-off --only parasitics,slack, flat timing)
     - +52.2
     - 0
     - +4.4
     - none (the release's global route)
     - n/a
     - register means 6.6 ps apart at SS, 8.8 at FF; whole design 24.5 and 21.2 ps
     - `r12-band-and-spare-flops.rst`_
   * - t2
     - 0ba1e88
     - tlb_resp
     - metal-only trial on release 1.3's response: make trial-tlb_resp, trial-signoff-tlb_resp
     - +24.1
     - 0
     - +1.6
     - n/a
     - 0
     - 32 gates from spares, 90 nets rerouted; SIGNOFF PASS 29, frozen 8 of 8
     - `rel13-release.rst`_
   * - rel13
     - 0ba1e88
     - tlb_bank
     - release 1.3: make signoff and --release PASS (28 and 29 checks); the project's own checks 25 of 26 (see the record)
     - +20.6
     - 0
     - +1.5
     - none, no allowance
     - 0
     - 14,105 routed, 2,136
     - `rel13-release.rst`_
   * - rel13
     - 0ba1e88
     - tlb_resp
     - release 1.3: make signoff and --release PASS (27 and 28 checks); 1,244 hold cells
     - +23.7
     - 0
     - +1.6
     - none, no allowance
     - 0
     - 24,778 routed, 3,436
     - `rel13-release.rst`_
   * - rel13
     - 0ba1e88
     - tlb_top
     - release 1.3: make signoff and --release PASS (29 and 30 checks)
     - +52.0
     - 0
     - +4.4
     - none, no allowance
     - 0
     - 45,973 routed, 7,705
     - `rel13-release.rst`_
   * - r13a
     - 389cb64 + hold recovery
     - tlb_resp
     - ECO round's hold recovery at 3, 1 and 0 ps on release 1.3's routed response (sign-off --only parasitics,slack at 1 and 0)
     - +24.5 / +24.6
     - 0
     - +1.6 / +1.5
     - none (release 1.3's global route)
     - n/a
     - 1,163 and 1,132 hold cells (1,244 in release 1.3)
     - `r13-hold-recovery-and-front-end.rst`_
   * - r13b
     - 8a0911c + grid variants
     - tlb_top
     - front end's M6 beside the M8 rows: stacks of 7, 4, 3 and 2 cut rows, placement aim 0.9, with three partition views each
     - n/a
     - n/a
     - n/a
     - 7 rows 1 of 1, 4 rows 1 of 3, 3 rows 1 of 1, aim 0.9 2 of 3, 2 rows 0 of 3 overflowed
     - 0 (2 rows)
     - top's hold cells 2,451 to 3,378 over the three views (2 rows)
     - `r13-hold-recovery-and-front-end.rst`_
   * - r13c
     - b7fd015
     - tlb_top
     - sign-off --only ir of the build with two cut rows
     - n/a
     - n/a
     - n/a
     - none, no allowance
     - n/a
     - IR 1.02% VDD, 1.84% VSS (the release's whole run of the same layout: 1.60%, 1.84%)
     - `r13-hold-recovery-and-front-end.rst`_
   * - r13d
     - 90170bc with SPARE_LEAF_REACH 25
     - tlb_top
     - far spare flops: reach 25 um (flow's extraction only)
     - +44.6 (flow)
     - 0
     - +5.9 (flow)
     - none, no allowance
     - n/a
     - 93 spare flops stay sinks; two at 410.5 and 397.7 ps at SS
     - `r13-hold-recovery-and-front-end.rst`_
   * - rel131
     - 90170bc
     - tlb_bank
     - release 1.3.1: make signoff and --release PASS (28 and 29 checks); the project's own checks 26 of 26
     - +20.6
     - 0
     - +1.5
     - none, no allowance
     - 0
     - 14,105 routed, 2,136
     - `rel131-release.rst`_
   * - rel131
     - 90170bc
     - tlb_resp
     - release 1.3.1: make signoff and --release PASS (27 and 28 checks); 1,163 hold cells
     - +24.5
     - 0
     - +1.6
     - none, no allowance
     - 0
     - 24,697 routed, 3,430
     - `rel131-release.rst`_
   * - rel131
     - 90170bc
     - tlb_top
     - release 1.3.1: make signoff and --release PASS (29 and 30 checks); clock spread 82.9 ps at SS (one spare flop), area less spares 1.0 um2 over
     - +51.5
     - 0
     - +3.3
     - none, no allowance
     - 0
     - 46,474 routed, 7,832
     - `rel131-release.rst`_
   * - t3
     - 90170bc
     - tlb_resp
     - metal-only trial on release 1.3.1's response: make trial-tlb_resp, trial-signoff-tlb_resp
     - +23.9
     - 0
     - +1.6
     - n/a
     - 0
     - 32 gates from spares, 90 nets rerouted; SIGNOFF PASS 29, frozen 8 of 8
     - `rel131-release.rst`_

   * - r14a
     - 9b405df state, scratch builds
     - tlb_resp, tlb_top
     - new layouts with the fill path's copy of the size enables: flow as released, hold repairs off, delay cells free in the tree step's setup repair (every level, the response alone)
     - +21.9 to +20.1 (flow); response sign-off +33.4
     - 0
     - response sign-off -3.3
     - none
     - n/a
     - response 1,409 / 1,042 hold cells; top 3,245 / 3,917 / 2,708, top +7.1 ps in the flow with 2,708
     - `r14-size-enables-and-flow-mode.rst`_
   * - r14b
     - aeab7be, scratch build
     - tlb_resp
     - eco/tlb_resp_size_en.patch on release 1.3.1's response, whole sign-off under a scratch name
     - +24.1
     - 0
     - +1.7
     - n/a
     - 0
     - 6 spares, 11 nets routed again on M2 to M6; every check passes but record
     - `r14-size-enables-and-flow-mode.rst`_
   * - r14c
     - 90170bc layout
     - every level
     - make flow-mode on release 1.3.1's layout (flow's own mode, scan_en free, SS and FF)
     - +20.1 / +21.7 / +44.1
     - 0
     - +2.1 / +1.6 / +1.6; from scan_en +6.3 at worst
     - n/a
     - n/a
     - 6 of 6 sessions pass
     - `r14-size-enables-and-flow-mode.rst`_

   * - rel132
     - b88b49f
     - tlb_bank
     - release 1.3.2: make signoff and --release PASS (28 and 29 checks); the project's own checks 27 of 27; release 1.3.1's layout
     - +20.6
     - 0
     - +1.5
     - none, no allowance (release 1.3.1's build)
     - 0
     - 14,105 routed, 2,136
     - `rel132-release.rst`_
   * - rel132
     - b88b49f
     - tlb_resp
     - release 1.3.2: make signoff and --release PASS (28 and 29 checks, frozen against release 1.3.1's); eco/tlb_resp_size_en.patch
     - +24.1
     - 0
     - +1.7
     - none, no allowance (release 1.3.1's build)
     - 0
     - 24,697 routed, 3,430; 6 spares wired, 11 nets rerouted
     - `rel132-release.rst`_
   * - rel132
     - b88b49f
     - tlb_top
     - release 1.3.2: make signoff and --release PASS (29 and 30 checks); release 1.3.1's layout, GDS merged with the patched response
     - +51.5
     - 0
     - +3.3
     - none, no allowance (release 1.3.1's build)
     - 0
     - 46,474 routed, 7,832
     - `rel132-release.rst`_

.. _rel132-release.rst: rel132-release.rst
.. _r14-size-enables-and-flow-mode.rst: r14-size-enables-and-flow-mode.rst
.. _rel131-release.rst: rel131-release.rst
.. _r13-hold-recovery-and-front-end.rst: r13-hold-recovery-and-front-end.rst
.. _r4-partitions-signoff.rst: r4-partitions-signoff.rst
.. _rel11-release.rst: rel11-release.rst
.. _r11-spares.rst: r11-spares.rst
.. _rel12-release.rst: rel12-release.rst
.. _r12-band-and-spare-flops.rst: r12-band-and-spare-flops.rst
.. _rel13-release.rst: rel13-release.rst
.. _t1-resp-trial.rst: t1-resp-trial.rst
.. _r10-clock-branches.rst: r10-clock-branches.rst
.. _r7-closure.rst: r7-closure.rst
.. _r8-eco.rst: r8-eco.rst
.. _rel1-release.rst: rel1-release.rst
.. _r9-hold-and-clock.rst: r9-hold-and-clock.rst
.. _r7-ir-split.rst: r7-ir-split.rst
.. _r6-tlb_top-signoff.rst: r6-tlb_top-signoff.rst
.. _r5-tlb_top-first-route.rst: r5-tlb_top-first-route.rst
.. _p1-first-placement.rst: p1-first-placement.rst
.. _p2-apb-outputs.rst: p2-apb-outputs.rst
.. _p3-outline.rst: p3-outline.rst
.. _p4-budgets.rst: p4-budgets.rst
.. _r1-tlb_bank-first-route.rst: r1-tlb_bank-first-route.rst
.. _r1-tlb_resp-first-route.rst: r1-tlb_resp-first-route.rst
.. _r2-tlb_bank-ir.rst: r2-tlb_bank-ir.rst
.. _r3-tlb_bank-signoff.rst: r3-tlb_bank-signoff.rst

The RTL freeze and the cells and outlines it gives are in `f1-rtl-freeze.rst`_. The IR analysis that
shaped run r7's supply, with the power of every level by cell class, is in `r7-ir-split.rst`_. Run r7
changed the RTL once: the top's scan ports grew from 19 to 20 bits for an eighth clk chain, since
seven chains held 1,574 to 1,576 flops against the specification's 1,500 (make scan-tlb_top, run r6).

.. _f1-rtl-freeze.rst: f1-rtl-freeze.rst
