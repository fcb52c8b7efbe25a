r11: spare cells in every level
===============================

This run puts groups of spare cells into every level (the specification's Spare cells) and builds the
three levels again with them. The spares moved each level's placement, and five things then needed a
change of their own before the layouts met what release 1.1 met: the bank's hold buffers and setup,
the partitions' hold at their inputs, the top's global route, the top's setup, and the top's clock
tree. Builds ran at six threads; the partitions' and the top's sign-off runs at four to eight jobs,
two or three side by side. The layouts of the last build are release 1.2's (commit d2adb7e).

Spares
------

``flow/spares.tcl`` places a group of ten cells at each point of a 12 um grid where two rows have
room within 4 um, right after global placement, and fixes them. ``make check-spares`` on the final
DEFs of the last build:

======== ====== ===== ========= ========== ================ ============= ======================
Level    Groups Cells Share     Area (um2) Leakage, TT (mW) Farthest (um) Fewest groups in reach
======== ====== ===== ========= ========== ================ ============= ======================
tlb_bank 24     240   1.70%     29.39      0.00030          11.25         2
tlb_resp 40     400   1.62%     48.99      0.00051          11.62         2
tlb_top  150    1,500 3.16%     183.71     0.00189          7.52          2
======== ====== ===== ========= ========== ================ ============= ======================

Every group holds the whole mix (one ``SDFHx1``, two ``INVx1``, ``BUFx2``, ``AND2x2``, ``AO32x1``,
``AO221x1``, ``XOR2x2``, ``OAI22x1`` and ``TIELOx1``); the groups are fixed, legal, tied and
nothing else, and unchanged since placement at every level (``spares LEVEL: PASS``). The check fails
on each of its nine bad cases (``make check-spares-checks``, 10 passed, 0 failed). The first build had
40 groups in the bank; 16 of them lay beside the SRAMs (below).

Causes and changes
------------------

Bank hold buffers. The first build took 335 hold buffers in the bank (release 1.1: 257; at most 283
for this release). The grid points over the SRAM columns put 16 groups right beside the SRAMs' pin
faces, where the hold buffers of their 50 ps of hold go. Groups now keep 4 um clear of the SRAMs
(``tlb_bank.SPARE_CLEARANCE``): 24 groups, 274 and then 275 hold buffers.

Partitions' input hold. Sign-off failed the response's hold at FF by 2.9 ps on 27 input paths
(``res2_way[1]`` to ``g_result[2].way_q[1]``), where the flow saw +2.65 ps on the same path. The port
budgets count from the register nearest the mean arrival; with SS and FF loaded together the flow
takes ``u_fill.bfill_data[27]`` (102.95 ps at FF), sign-off at FF alone ``r1_lane_offset[521]``
(97.5 ps). The hold repair now counts the inputs' minimum delays from ``PORT_HOLD_GUARD`` earlier (the
SDC reads ``::port_hold_guard``, which only the repair stages set):

================================ ============ ==================================================
Response                         Hold cells   Outcome
================================ ============ ==================================================
margin 2 ps (first build)        1,019        sign-off hold -2.9 ps
margin 7 ps                      n/a          global route overflowed by 1 track
margin 5 ps                      1,162        routed
margin 6 ps                      n/a          global route overflowed by 1 track
guard 6 ps, margin 2 ps          n/a          global route overflowed by 1 track
guard 5 ps, margin 2 ps          1,109        routed; sign-off hold +1.4 ps (kept)
================================ ============ ==================================================

The bank then failed by 0.5 ps on ``scan_in[1]`` to ``entry_valid[5][8]`` (reference registers 0.5
ps apart); a guard of 1 ps gave +0.3 ps with 275 hold buffers.

Bank setup. The bank's sign-off setup fell to +16.6 ps (release 1.1: +23.4; at least +18.4 for this
release), on configuration inputs to the valid array. The ECO round now repairs towards 20 ps
(``tlb_bank.ECO_SETUP_TARGET``): +19.7 ps in sign-off. A target of 25 ps with ten times the area
share gave 18.0 ps in the flow and was not taken.

Top global route. With the new partitions the top's first global route overflowed by one to twelve
tracks in fifteen of sixteen builds, one track over the held-back room on each edge, almost all in the
north band above bank 0's west half (x 81 to 108 um). The band held 115 front-end flops and some 200
repeaters. Builds tried, each with the overflow it left:

========================================================= ==========================================
Top build                                                 Global route
========================================================= ==========================================
first build (partitions of the first build)               no overflow
partitions with the clearance and the guard               2 tracks, band above bank 0
the same, spare group in the band left out there          4 tracks, band above bank 0
M2 and M4 held back 5% (10%)                              7 tracks, band above bank 0
M6 held back 5%                                           4 tracks, band
density 0.50 (0.55)                                       10 tracks, band
density 0.60                                              1 track, over bank 1's east edge
density 0.62, 0.65                                        2 and 1 tracks, band and front end
100, 300 and 1,000 rounds on overflow                     2 tracks each, band above bank 0
no spares in the top (diagnosis only)                     10 tracks, band
routed without timing weights                             9 tracks, band
placement that swells cells where routes crowd            12 tracks, band and bank 1's edge
band above bank 0 at most 30% full while cells spread     no overflow (its clock tree later
                                                          needed its own entry, below)
the same, with the bank's new ECO round                   1 track, band at x 110.6 um
band at most 20% full above bank 0                        3 tracks, final route
band at most 30% full from channel 0 to x 300 um          no overflow at either route (kept)
========================================================= ==========================================

The top's spares are not the cause: the top without them overflowed by ten tracks. The band now holds
a partial placement blockage of 30% from channel 0 to the channel west of the response during global
placement only (``tlb_top.PLACE_BLOCKAGES``); legalizing and repair see no blockage.

Top setup. The first whole sign-off of the top with the band blockage met setup by +37.2 ps, on the
raw reset's forcing of ``miss_valid`` through the response (257 ps inside the response's view), below
release 1.1's +50.7 ps. The ECO round aimed at 40 ps. Aimed at 50 ps it gave +46.2 ps, at 55 ps
+52.3 ps, and with the resize below +58.4 ps (``signoff run --only slack``).

Clock resizes. The entries of ``tlb_top.CLOCK_RESIZES`` now name the cell and fanout that the tree
must show, and the ECO round stops on another (``flow/clock_resize.tcl``). With the band blockage the
tree builder built a new tree (746 buffers and 12 levels, against 454 and 10), and the round stopped
on the response's entry::

    Error: eco.tcl, 41 clock resize: 1 levels above u_resp/clk the entry expects BUFx8_ASAP7_75t_L driving 1, the tree has clkbuf_leaf_6_clk, BUFx12_ASAP7_75t_L driving 1

``make clock-whatif`` on the last build's routed top, pin arrivals in ps:

====================================== ============ ============ ========== =========================
Top's tree                             u_bank0, 1   u_bank2, 3   u_resp     Top's own registers, mean
====================================== ============ ============ ========== =========================
as routed, SS                          169.3, 169.9 159.6, 159.5 193.4      351.6
response's leaf a BUFx4, SS            169.3, 169.9 159.6, 159.5 201.2      351.6
and banks 2 and 3's leaf a BUFx4, SS   169.3, 169.9 171.5, 171.4 200.3      351.5
as routed, FF                          100.6, 101.2 94.9, 94.9   115.5      207.4
response's leaf a BUFx4, FF            100.6, 101.2 94.9, 94.9   118.7      207.4
and banks 2 and 3's leaf a BUFx4, FF   100.6, 101.2 100.2, 100.1 118.1      207.3
====================================== ============ ============ ========== =========================

Banks 0 and 1 are fed through a ``BUFx8`` (``clkbuf_leaf_0_clk``), banks 2 and 3 through
``BUFx12`` buffers alone, so with the response's entry alone the flat register means of banks 2 and 3
lay 11.5 ps before banks 0 and 1's at SS (13.8 ps between the groups, SRAMs included). Release 1.1's
BUFx12 on the east half would have made it worse, and is dropped. Banks 2 and 3's shared leaf now
gets a BUFx4 as well.

Result
------

The last build's layouts, from sign-off (whole runs of the bank and response; for the top the whole
run of the build before the last ECO change, and ``--only slack`` on the last), ``make flat-timing``
and ``make hold-count``:

============================== ===================== =====================================
Figure                         rel11 (release 1.1)   r11 (release 1.2 layouts)
============================== ===================== =====================================
Placed cells                   13,972 / 24,134 /     14,094 / 24,671 / 47,420 (spares
                               42,771                included)
Hold cells                     257 / 1,103 / 3,024   275 / 1,109 / 3,205
Cell area (um2)                2,118.49 / 3,368.88 / 2,132.65 / 3,426.26 / 7,866.6; less the
                               7,571.1               spares 2,103.25 / 3,377.27 / 7,682.9
Setup at SS (ps)               +23.4 / +25.0 / +50.7 +19.7 / +32.0 / +58.4
Hold at FF (ps)                +1.0 / +2.3 / +1.9    +0.3 / +1.4 / +2.7
Flat setup, hold (ps)          +39.0, +1.0           +36.71, +1.00
Clock arrival, whole design    25.1 SS, 20.6 FF      29.8 SS, 17.1 FF
Register means apart           6.8 SS, 4.6 FF        9.1 SS, 5.5 FF
Power (mW)                     61.82 / 11.461 /      61.760 / 11.372 / 296.5
                               295.98
Worst rail IR drop             0.71% / 0.19% / 1.62% 0.71% / 0.16% / 1.69% (top: previous
                                                     ECO round)
Global route overflow          none                  none, no allowance
============================== ===================== =====================================

The top's cell area less its spares is 7,682.9 um2, 1.5% over release 1.1's 7,571.1 um2, against
the 1% allowed. Its hold and port buffers grew with the new clock tree (3,205 hold cells against
3,024; 721 tree buffers at the tree step of the last build, 454 in one without the band blockage), and the ECO round's 55 ps target took more
area. That target is missed.

Not checked here: the release runs of the next record check the scan shift, the four-state reset
check, the IR sum, the bus plan and the hand-off on these layouts. The top's clock network power was
not split from the rest in this run (``make power-split`` not run); sign-off gives 6.50 mW for the
top's clock network (``clock_power_mw``), 1.40 mW for the bank and 1.76 mW for the response.
