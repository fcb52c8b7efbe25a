r4: both partitions routed and signed off
=========================================

Run r4 took the response from its clock tree to GDS and ran the whole sign-off of both partitions on
the layouts that the top is integrated from. Both give SIGNOFF PASS. The figures are sign-off's, from
the runs at 6a1a3e9 (flow) with ``make signoff-tlb_bank`` and ``make signoff-tlb_resp``.

Response: global route
----------------------

In r1 the response's first global route overflowed by one track on one edge beside its west pins
(929 inputs, 9 a um in the side-band band). A blockage there only moved the overflow. The density
map from the clock-tree database showed the first 3 um beside the edge filled to 90-129% by 276
input buffers and 62 hold buffers, and the overflowed edges were vertical ones (M3 and M5 together).

We made two changes and judged them at global route:

- two free sites on each side of every input buffer (``INPUT_BUFFER_PADDING``), which spread the
  buffers over about 6 um;
- 15% of M3 and M5 held back for detailed routing in place of 25%. M3 alone at 20% or 10% still left
  one edge over by a track; both layers at 15% gave none, before and after repair.

======================== ============ ================ ==================
Setting                  First route  After repair     Tightest gcell
======================== ============ ================ ==================
r1 (25% on every layer)  1 edge       not reached      105%
M3 at 20%                4 edges      not reached      106%
M3 and M5 at 15%         0            0                111%
======================== ============ ================ ==================

Detailed routing then ended with no violation in 6 s.

Response: timing and the ECO stage
----------------------------------

The first route missed setup by 2.6 ps (``res2_data[13]`` through a BUFx2 input buffer with 15 loads
to the miss queue's match register). The new ``eco`` stage repairs a routed level that misses, on
extracted parasitics, and reroutes the touched nets. It mended that miss (+5.6 ps). Two faults in the
stage were found on the way: an extraction without ``-for_timing`` handed the timer nothing, so the
stage and the partitions' timing views first saw no parasitics; and a hold repair that ran whenever
setup missed put 281 buffers on ends that met hold.

Sign-off of the response's first GDS failed two checks, which led to changes in the flow:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
            cfg_size_en[0], res1_slot, res2_slot, res3_slot
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 43 ports meet logic with no buffer or pad between: cfg_inv_asid[1],
            cfg_inv_asid[3], cfg_inv_asid[5], fill_ready, miss_asid[0] and 38 more

The response reads the fill marker of port 0 alone, since all four banks return it in the same
cycle, and never reads bit 0 of the size enables; both are now listed under ``[[allow]]``. Every
switching port now gets a buffer of its own at the scan stage, kept from later repair: an input whose
loads are not all buffers and an output whose driver is not a buffer get a new one, and the existing
port buffers are kept. That rebuilt both partitions (no ECO round was needed on either).

Results
-------

========= ================ ================ ============== =================== ===========
Level     Setup, SS (ps)   Hold, FF (ps)    Router DRC     IR drop VDD / VSS   Verdict
========= ================ ================ ============== =================== ===========
tlb_bank  +14.1            +13.4            0              0.670% / 0.709%     SIGNOFF PASS
tlb_resp  +11.6            +8.7             0              0.199% / 0.160%     SIGNOFF PASS
========= ================ ================ ============== =================== ===========

::

    SIGNOFF PASS tlb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tlb_resp: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    tlb_bank ir  drop/VDD 0.66957 % (at most 0.75), 4.69 mV at g_way[2].u_tag.u_macro (3.04, 45.408)
    tlb_bank ir  drop/VSS 0.70871 % (at most 0.75), 4.96 mV at g_way[6].u_tag.u_macro (3.04, 90.528)
    tlb_resp ir  drop/VDD 0.19886 % (at most 0.75), 1.39 mV at output_buffer1686 (44.307, 88.29)
    tlb_resp ir  drop/VSS 0.15957 % (at most 0.75), 1.12 mV at clkbuf_leaf_20_clk (29.268, 23.76)
    tlb_resp slack setup/func/SS 0.011613 ns (at least 0), res1_data[18] to u_queue.entry_match[13]$_DFF_P_/D

Both IR runs are fed where the top's grid lands on the partition: the bank at 425 crossings of the
top's M8 rows with its M5 straps, the response at 682 crossings of the top's M7 straps with its M6
straps (``make power-sources``).

Not run or open: the response's margin is thin (setup +11.6 ps, hold +8.7 ps, against the 4 to 6 ps
by which hold inside a block read worse in flat timing elsewhere); the bank's VSS drop keeps 0.04%
to its share.
