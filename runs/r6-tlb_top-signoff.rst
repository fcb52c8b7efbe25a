r6: the top after its first sign-off
====================================

Run r6 rebuilt the top with what the sign-off of r5 asked for, against the same partitions (their r4
runs and GDS, unchanged), and ran its whole sign-off again (``make signoff-tlb_top``, flow at
b87755f, configuration at 7c6c225 and b87755f).

Changes
-------

============================================ ============================= ==========================
Change                                       r5                            r6
============================================ ============================= ==========================
a buffer at every port a partition drives,   port_buffers: 1,523 ports     electrical: 13 of 13 pass
in an east strip of 4.32 um (die 356.0 um)   without one
abstracts with 1 um of edge detail           185 router violations         14
M9 straps 3.8 um every 10 um (1.6 every 20)  IR 16.8% VDD, 13.7% VSS       10.1% VDD, 6.2% VSS
stacks from M5 to M8 at a cut pitch of 80 nm 17,339 V6 spacing markers     0 (DRC passes)
crossings and unread APB inputs listed       structure and crossings fail  both pass
============================================ ============================= ==========================

Results
-------

::

    SIGNOFF FAIL tlb_top (not signed off): 26 passed; failed: routing, ir, lvs
    slack setup/func/SS 0.040497 ns (at least 0), u_frontend.g_slot[2].u_slot.out_remaining[13]$_DFF_P_/QN
        to u_frontend.ready$_DFF_P_/D
    fail drop/VDD: 10.07 % (at most 2.25), 70.5 mV at u_bank0 (106.059, 63.339)
    fail drop/VSS: 6.154 % (at most 2.25), 43.1 mV at u_bank2 (218.556, 61.67)
    fail rules/Metal_Spacing/M4: 3 ... _11478_ and inst:u_resp at 306.929 42.684 um, ...
    fail rules/Metal_Spacing/M6: 4 ... VSS and _11875_ at 306.776 22.096 um, ...
    fail rules/Short/M7: 2 ... _11859_ and _11864_ at 306.896 20.139 um, ...
    fail shorts: 1 shorts: _11859_ to _11864_ on M7 at 306.896 20.144 um
    PASS  drc          3 of 3 items passed
    PASS  levels       tlb_bank and tlb_resp: build/signoff/LEVEL/report.json says PASS
    PASS  mutants      28 of 30 caught (93.3%), control 20 of 20

Setup +40.5 ps at SS and hold +4.7 ps at FF, in both modes; clock skew 20 ps at the top's own
registers, latency 350 ps; 297.7 mW, of which the partitions 259.4 mW; 9 router violations in the
sign-off's count.

The project's own checks on the same routed netlists:

- Flat timing (``make flat-timing``, sign-off's parasitics, each partition under its instance):
  setup +15.5 ps at SS and hold +4.66 ps at FF in both modes; no net without parasitics.
- Clock arrival across the levels at SS (mid of early and late, ps, from ``clocks_func_SS.rpt``):

  ================= ======= ========= ========= =========
  Group             Pins    Min       Mean      Max
  ================= ======= ========= ========= =========
  top registers     11,025  338.6     349.5     358.6
  bank registers    2,386   338.9     347.2     355.0
                    each    to 341.7  to 350.0
  bank SRAMs        16 each 349.3     352.2     358.5
                            to 351.3  to 355.0
  response          3,890   363.3     368.7     379.0
  ================= ======= ========= ========= =========

  The skew across the levels is 40.4 ps at SS and 24.1 ps at FF; the response sits 19 ps after the
  rest, by the buffer before its clock pin.
- Scan shift (``make scan-shift-tlb_top``): 19 of 19 chains shift through. Four-state reset check
  (``make xcheck-gate``): the ten control outputs are known after reset.
- Floorplan targets on the final DEF (``make check-final-tlb_top``): all pass; SLVT 1.3% of the
  top's 49,346 cells, channels 8.09 to 8.12 um, die 356.0 x 131.0 um (2.72:1).
- Bus plan (``make check-buses``, on the placed top): five rows fail. The lookup issue registers of
  ports 1 to 3 stand mostly in the north band (33, 31 and 19 of 45), not in the front end; 71 of the
  784 side-band registers of the front end stand in the north band; one configuration register
  stands in channel 4.
- IR sum (``make ir-sum``): VDD 75.18 mV (10.74%) and VSS 48.04 mV (6.86%), the worse partition's
  drop and the top's, against 21 mV (3% of the typical 0.7 V at which sign-off runs IR): fails.

What stays open
---------------

- IR drop: 70.5 mV on VDD at the banks' pins. The partitions take 259 mW of the top's 297 mW (the
  banks 61.9 mW each over 6,021 um2, about 10 W/mm2), fed from 27 bumps, 14 of them VDD, each on one
  or two M9 straps. Wider M9 took VDD from 118 to 70.5 mV. The rest needs a denser bump array, or
  more of M8 than the buses over the banks leave (rows of 2 um with stacks of two cut rows left
  2,000 router violations over the response), or a look at the banks' power figure, which sign-off
  takes from the bank's own workload run.
- Router violations at the response's west pins (14 at the end of the route, 9 in sign-off's count,
  one short on M7): where the top's wires meet pins at a 0.11 um pitch on M4 and M6 at the edge.
- The bus plan's far ends above.
- The flat timing reads each level's own parasitics, so coupling between the top's wires over a
  partition and the partition's wires is in neither file; and in the flat session the top's port
  budgets count from the mean arrival of every level's registers, where sign-off counts the top's
  own, so its port paths can read a few ps apart from sign-off's.
