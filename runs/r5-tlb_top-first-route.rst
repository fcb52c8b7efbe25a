r5: the top through scan, clock tree and routing
================================================

Run r5 took the top from its placement to GDS against the partitions' final views of r4. Each step
below was judged at the clock tree or at global route, from the tree's latencies, the paths and the
map of overflowed edges. The figures are the flow's own (extraction with the platform's rules), at
6a1a3e9.

Scan
----

The top's own chains are 0 to 6 on ``clk`` and 7 on ``pclk`` (``SCAN_DOMAINS``). The first cut by
location gave chain 0, in the gated front end, no flop on an ungated branch; those flops are now
shared out first, two at least to a chain. The first tree then needed hold buffers on most scan links,
since a QN runs straight into the next SI and the skew between clock branches at FF reached 30 ps;
chains at the top now follow one clock gate's flops at a time (``SCAN_ORDER = gate``). Chains 0 to 6
hold 1,574 to 1,576 flops, chain 7 holds 78.

Clock tree
----------

================================================= ========================== ====================
Change                                            Tree (builder's figures)   Hold buffers at CTS
================================================= ========================== ====================
first tree                                        310-422 ps, skew 111 ps    8,845, at the cap
station fences removed before the tree            357-361 ps, skew 4 ps      9,120, at the cap
partition views loaded in the tree's session      153-395 ps, partitions     9,809, at the cap
                                                  fed 220 ps early
chains by clock gate, cap at 40% of the cells     139-378 ps                 13,604
hold margin 5 ps, delay cells freed               154-405 ps                 6,498
================================================= ========================== ====================

- The station fences kept the tree's buffers out: the builder put station 2's leaf buffers at x 80,
  in the one channel without a fence, 110 um from their flops (latencies 162 to 476 ps in one station).
- The tree and routing sessions loaded no partition views, so the partitions' clock pins were timed
  as plain sinks at the registers' latency; with the views the builder feeds them about 220 ps early
  and the partitions' registers meet the top's.
- With both fixed, the remaining hold padding is on the west inputs (min input delay 0 at the mean
  arrival, into flops behind the wave gate that are clocked up to 30 ps later at FF) and on links
  between branches.

Global route
------------

=========================================================== ================== =====================
Change                                                      Overflow (tracks)  Tightest gcell
=========================================================== ================== =====================
first route, M8 rows 1.6 um wide                            97,967             176%, M6 at 83%
M8 rows 0.544 um wide (a ninth of M6 over banks, not third) 79,178             486%
station feeds fenced with their station                     26,000             208%
feeds moved onto their flop or partition pin                139                119%
M6 held back 10%, M7 15%; M2 and M4 10%; M3 and M5 15%      6 to 18            119%
north pins over the whole north edge                        6                  119%
density 0.55, delay cells, response clocked a buffer later  2, after repair 5  120%
=========================================================== ================== =====================

- 3,376 nets were to cross the banks where the router counted 2,163 tracks. The map of overflowed
  edges showed the lower band of the channels, and the nets there were station-to-station and
  station-to-response links whose inverters global placement had left at the foot of the next channel,
  up to 45 um from the flop they feed. Moving each such cell onto its flop or beside its pin after
  global placement took the overflow from 26,000 to 139 tracks.
- The repair after the first route then put 15,457 buffers on 9,995 nets into and over the partitions,
  a crosstalk cure that no limit asks for (a hook in ``tools/`` turns it off at the top), and then
  2,250 hold buffers into the 2.16 um east strip on the response's outputs, which met hold by a few ps:
  the top's hold margin is now 5 ps, and the response is clocked one buffer later. A delay cell there
  (HB2xp67) cost 90 ps at SS and the miss outputs missed by 43 ps; a BUFx4 gives +17 ps.
- The last one to eight tracks over the held-back room moved about the front end from run to run, at
  placement densities of 0.55 and 0.50 alike, each on an edge with free tracks. The top passes global
  routing with an allowance of 10 such tracks, and detailed routing judges them.

Detailed route and result
-------------------------

No pin of the partitions' north edges (clock, reset, scan on M5) had an access point until each
partition started on the M5 track grid. The core grid's M5 straps then ended on the partitions' edge
and shorted to those pins; they now stop at the 0.54 um halo.

::

    [INFO DRT-0199]   Number of violations = 185.
    eco: routed, setup 17.4 ps, hold 6.1 ps
    slow  setup  worst 17.4      fast  hold   worst 6.1      (final_func_corners.rpt)

The router ends with 185 violations: shorts where the router reaches the response's north pins through
M6, which the response's abstract blocks (31 near x 320-337), metal spacing among the pins of bank 3
and the response in channel 4 (about 40), and M2 end-of-line rules in the densest part of the front
end (about 80, near x 30-40, y 50-60). They are open.

Whole sign-off
--------------

``make signoff-tlb_top`` at 6a1a3e9, with the partitions' r4 runs (the top's configuration then had
no ``[[crossing]]`` or ``[[allow]]`` entries):

::

    SIGNOFF FAIL tlb_top (not signed off): 21 passed; failed: structure, crossings, routing, ir, drc,
    lvs, parasitics, electrical
    slack setup/func/SS 0.026472 ns (at least 0), u_frontend.remaining[10]$_DFF_P_/QN to ...
    levels tlb_bank build/signoff/tlb_bank/report.json says PASS
    fail port_buffers: 1523 ports meet logic with no buffer or pad between: fill_ready, miss_asid[1], ...
    fail drop/VDD: 16.811 % (at most 2.25), 118 mV at u_bank1 (162.315, 63.339)
    fail drop/VSS: 13.707 % (at most 2.25), 95.9 mV at u_bank2 (218.556, 61.67)
    fail rule/V6.S.1-2-3: 17339 of 'Min. spacing between V6 : 45nm' ... (in the grid's via arrays,
    give add_pdn_connect a wider -cut_pitch)
    fail opens: 2 of 50500 signal nets open: net6804 ..., net16118 ...

Setup +26.5 ps at SS and hold +5.3 ps at FF in both modes; clock skew 20 ps, clock arrival 339 ps at
SS; 296.6 mW, of which the partitions 259 mW. The flat timing of the project's own
(``make flat-timing``) on the same netlists and sign-off's parasitics gave setup +15.5 ps at SS and
hold +5.25 ps at FF in both modes, with the clock reaching the registers of every level between
327.6 and 379.2 ps at SS (51.6 ps across levels) and 191.8 to 224.7 ps at FF.

What each failure led to is in run r6: a buffer at every port that a partition drives, in a wider
east strip; abstracts that keep their edge; wider M9 straps; a cut pitch for the V6 stacks; and the
crossings and unread APB inputs listed.
