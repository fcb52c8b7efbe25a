r12: the north band at its cause, spare flops on the trees and chains
======================================================================

This run takes the top's north band overflow back to its cause and removes the band blockage of
run r11, puts the spare flops on the clock trees and the scan chains, and brings the top's cell area
back within 1% of release 1.1's. The machine was replaced at the start, so every level was built
again from the committed files. Builds ran at six threads, three or four side by side, each in a
scratch copy of the checkout with its own build folder; sign-off runs at four to six jobs. The
layouts of the last build are release 1.3's.

North band: what fills it
-------------------------

``make band-demand`` (new) routes the top's tree database globally with overflow allowed and counts
a spot: the cells placed in it by kind, and the nets across its busiest cut on each layer by bus,
against the free tracks there (the layer's tracks clear of the grid and the partitions'
obstructions, less the layer adjustment, scaled to the router's own resource of the layer). The
spot is the band above bank 0's west half, x 81 to 108 um, y 125.01 to 130.95 um.

============================ ============================= ============================= =============================
Spot, band above bank 0      r11's build, no blockage      this run, no fence (n0)       last build
============================ ============================= ============================= =============================
Repeaters                    252                           129                           19
Front-end flops              135                           89                            0
Front end's other logic      17                            11                            0
Spare cells, taps            20, 13                        20, 13                        20, 13
Clock buffers, hold cells    14, 3                         18, 0                         1, 0
Nets M2/M3/M4/M5/M6/M7       104/275/109/161/77/181        69/136/76/48/47/81            8/35/14/19/12/11
Free tracks                  88/546/96/398/79/314          88/546/96/363/79/314          88/546/96/399/79/314
Gcells over their supply     1,287                         254                           70
Global route                 overflow 10 tracks            overflow 1 track (front end)  no overflow
============================ ============================= ============================= =============================

In r11's build the nets at the busiest cut were, on M2 to M7: the front end's own logic 29/76/21/34/
17/39, lane requests 30/17/29/11/23/15, the lane side-band 26/151/32/97/29/111 and the clock
10/13/13/8/3/7. Global placement had spread 609 of the front end's slot flops and 90 of its address
flops east along the band between x 74 and 300 um, about 445 um2 of the front end's 3,129 um2 of
``u_frontend`` cells, with the repeaters of their nets; the band's M2 and M4 were over their free
tracks at the spot. The grid takes nothing of the band's M2 to M4 beyond the rails, and the lookup,
configuration and scan buses that the bus plan routes there took a fifth of the tracks.

.. figure:: ../doc/images/tlb_top_band_r12.png

   Horizontal guides per gcell against the free tracks, y 119.1 to 131.0 um across the die, west to
   east, green under and yellow to red over, in the last build (``make band-demand``; 70 gcells
   over). The band is the top ten rows. Above bank 0 (the second fifth from the west) it is green;
   the yellow and red gcells lie in the front end, in the band's top row above banks 1 to 3 and over
   the upper bands of banks 2 and 3. Without the fence (build n0, 254 gcells over), the band above
   bank 0 and the rows below it were yellow to red.

The picture of build n0, without the fence, is ``doc/images/tlb_top_band_r12_unfenced.png``.

Changes
-------

- The front end's registers and the logic that computes their next state (19,127 cells) are fenced
  west of channel 0, from the south edge to the north, during global placement; the band blockage
  (``tlb_top.PLACE_BLOCKAGES``) is gone. Held below the band, the fenced front end overflowed by one
  or two tracks on M4 and M7 inside it (builds d3 and f1); up to the die's top edge it has 4.7% more
  room.
- Global placement routes as it goes and swells cells where routes would overflow
  (``tlb_top.PLACE_ROUTABILITY``), with the global router's layer adjustments.
- The band count at bank 0's west edge in its lower band (x 81 to 90 um, y 0 to 17.7 um) showed M6
  full in the builds that overflowed there: 212 or 213 nets against 213 to 239 free tracks, 153 to 165
  of them the lane side-band and 40 to 47 the configuration bus. The side-band's first registers,
  placed freely inside the fenced front end, crowded to its south and north ends (164 of 783 below
  y 10 um, 161 above 120 um). Those registers are now fenced into the front end's middle band and
  the stations into the middle band of their channels (``tlb_top.STATION_BAND``): at the last build
  the lower band carries 77 nets on M6 (22 of them side-band) and the upper band 140, against 213 and
  239 free tracks.
- With the front end fenced, the main reset synchronizer followed its loads into the front end's
  north-east corner and 14 configuration registers sank into the top of channel 2, so that
  ``check-buses`` failed their far-end rows. Both are fenced into the north band.

Global route over the builds with these changes and the others (``check: no routing overflow`` at
both of the stage's routes; no allowance at any level):

===================================================== ================ ==========================================
Builds                                                Global route     Where it overflowed
===================================================== ================ ==========================================
2 builds, front end fenced below the band             no overflow
3 builds, the same with the tree's leaves fixed at    1 to 4 tracks    M6 over bank 0's lower band at its west
16, 24 or 32 registers                                                 edge, and x 120 to 139 um
1 build, stations in the middle band                  1 track          M4 inside the front end, on an M8 row's
                                                                       via stacks (y 62 um)
3 builds, front end fenced to the top edge            1 of 2 tracks    M7 inside the front end, on an M8 row
                                                                       (y 82 um)
6 builds, placement routing as it goes                2 of 1 track     M6 in the band at x 226 um; M6 over bank
                                                                       0's lower band at its west edge
14 builds, side-band registers in the middle band,    2 of 1 and 3     M6 in the front end on M8 rows (y 12, 82
other trees, partition views and spare clocking       tracks           um), both with the evened-out tree and
                                                                       every spare flop a sink of it
last build, configuration fenced                      no overflow
two builds of it with other partition views: bank     no overflow
ECO aim 20 ps; response's port hold guard 5 ps
===================================================== ================ ==========================================

``check-buses`` passes every row on the routed and on the placed top (95 of 95), and
``check-selftest`` catches every bad case (17 passed, 0 failed), the far-end case among them.

Spare flops on the clock trees and the scan chains
--------------------------------------------------

Placement connects each spare flop's clock to ``clk``, its scan enable to ``scan_en`` and its scan
input to the scan flops' tie net; the chains then take it by location with the other scan flops.
Chains: bank 1,206 and 1,204, response 3 x 1,310, top 1,396 to 1,398 on clk and 78 on pclk. The
locked scan bench passes on the routed netlists themselves: bank 2 of 2, response 3 of 3, top 20 of
20 chains, and both of its selftests.

The tree: as sinks of the tree builder, the response's 40 spare flops, spread over it on the spares'
grid, changed its leaves from about 28 registers to about 15 (286 tree buffers against 210). The
spare flops now join the tree once it is built, each on the nearest leaf of an ungated branch. At the
top the ungated registers are few: joined to the nearest ungated leaf, its spare flops were clocked
up to 70 ps after the registers (spread of the whole design 84 ps at SS), and 120 ps with a buffer of
their own on the leaf buffer's input. A spare flop farther than 10 um from an ungated register
(``tlb_top.SPARE_LEAF_REACH``) stays a sink of the tree builder: 128 of the top's 150. At the last
build the top's spare flops are clocked 339 to 355 ps at SS in the flow's extraction, its registers
338 to 358 ps.

``check-spares`` judges a spare flop by where its pins lead: unused while clocked from ``clk``,
enabled from ``scan_en``, on a scan chain, D tied and QN reaching scan inputs only; in use once D
leaves its tie net or QN reaches anything else. Its six new bad cases fail each on its own line (16
passed, 0 failed). The metal-only patch checks take a spare flop through its D and its QN net only,
with six new cases (14 passed, 0 failed).

The response's hold cells
-------------------------

With the spare flops on the tree the response took 1,445 to 1,667 hold cells (release 1.2: 1,109).
The repair at the tree step counts the inputs from the register nearest the mean clock arrival:
with the spare flops clocked that register is ``r1_valid[0]``, 98.3 ps at FF, where the build with
the spare flops unclocked took ``u_fill.bfill_data[27]``, 107.4 ps; the repair then padded 1,116
ends against 944, most of them the side-band's input registers. The 5 ps guard that run r11 added
for the gap between the flow's reference and sign-off's (97.5 ps at FF) is now over it:

=============================================== ========== ================ ================
Response                                        Hold cells Setup, sign-off  Hold, sign-off
=============================================== ========== ================ ================
guard 5 ps, margin 2 ps                         1,667      +21.0 ps         +0.6 ps
guard 2 ps                                      n/a        global route     overflowed
guard 1 ps                                      1,337      +18.4 ps         +1.3 ps
guard 0, margin 3 ps                            1,238      +18.9 ps         +0.8 ps
guard 0, margin 2 ps                            1,239      +23.7 ps         -0.2 ps
guard 0, margin 2 ps, hold mended in the ECO    1,244      +23.7 ps         +1.6 ps (kept)
=============================================== ========== ================ ================

The response stays 31 cells over the 1,213 allowed; its area and setup are within theirs.

Clock tree and the top's setup
------------------------------

The tree builder chose leaves of about 15 or about 30 registers from one build to the next, and the
top's tree came out at 423 to 747 buffers. The top's setup after the ECO round then ranged from +2
to +57 ps in the flow's extraction over eleven builds: the slots' paths into the next slot cross
between clock gates' branches that the tree left up to 12 ps apart at SS, and the derates widen that.
Fixing the leaves at 16, 24 or 32 registers, or giving the tree a useful-skew budget, changed
neither. Evening the built tree out against the worst slack (``tlb_top.CTS_TREE_REPAIR``) took a
build from +11.0 to +46.8 ps with 3,213 hold cells against 3,045; evening it out on the routed tree
in the ECO round instead took it from +14.6 to +1.5 before the repair, which then reached +33.3.

The ECO round's aim on the last build's layout:

========= ============================= ================ ======================== ==========
Aim (ps)  Flow's extraction after round Sign-off setup   Cell area, flow/sign-off Hold cells
========= ============================= ================ ======================== ==========
45        +42.0                         +52.0            7,893.3 / 7,704.6 um2    3,297
55        +46.6                         +52.6            7,962.8 / not run        3,261
65        +32.6                         not run          7,891.1 / not run        3,297
========= ============================= ================ ======================== ==========

The flow counts 188.8 um2 more than sign-off (taps among them). The aim is 45 ps: 55 ps spends
69.5 um2 more for 0.6 ps. The bank's ECO round aims at 36 ps, which takes its SRAM read paths into
``res_set`` from +21.4 to +30.3 ps in the flow's extraction (flat timing had them at +26.3 ps
against the flat target of +34.0) for 0.2 um2.

The clock resize entries of r11 named buffers that this tree does not have. In the last tree banks 0
and 1 share a BUFx8 leaf and reach their pins 6.5 ps before banks 2 and 3 at SS, and their registers
came up to 9.9 ps before the response's at FF; that leaf gets a BUFx4 in the ECO round (``make
clock-whatif``: pins 9.0 ps later at SS, 3.8 at FF).

The release's flat timing (run rel13) put the levels' register means 13.8 ps apart at SS (8.0 at
FF): the entry lifted banks 0 and 1's registers 12.5 ps at SS and 5.1 ps at FF, where the what-if
had given 9.0 and 3.8 ps at their pins. Build nr is the release's layout with the entry left out
(sign-off ``--only parasitics,slack`` of the top, the release's partitions, ``make flat-timing``):

================================ ===================== =====================
Figure                           release 1.3 (entry)   build nr (no entry)
================================ ===================== =====================
Register means apart, SS         13.8 ps               6.6 ps
Register means apart, FF         8.0 ps                8.8 ps
Whole design, SS                 31.2 ps               24.5 ps
Whole design, FF                 21.0 ps               21.2 ps
Top's setup, hold (sign-off)     +52.0, +4.4 ps        +52.2, +4.4 ps
Flat setup, hold                 +44.1, +1.6 ps        +44.1, +1.6 ps
Top's hold cells                 3,297                 3,298
================================ ===================== =====================

The entry is left for the next release to drop; release 1.3 misses the means at SS.
