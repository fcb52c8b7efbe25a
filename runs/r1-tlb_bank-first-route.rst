r1: first route of the bank
===========================

The bank now runs from placement to GDS in six new stages (``make gds-tlb_bank``): scan stitching,
clock tree, global route, detailed route, fill with the final database, and the GDS merge. All ran
with ``THREADS=6``. This record covers two passes of the same night; the second fixed what the first
sign-off showed in the clock tree and at the ports.

Scan
----

The 2,386 SDFH flops form two chains of 1,194 and 1,192 flops, cut from one walk through 4 um bands,
west to east and back. Each chain starts and ends on a flop that the clock reaches without a clock
gate (180 and 137 such flops were available). The bank has no reset synchronizer, so no flop was
left out. The SI tie-low net, its tie cell and the tie cell behind the ``scan_out`` buffers are gone,
and ``scan_en`` keeps the buffer tree that placement gave it.

SDFH has QN only, so every flop inverts. Both chains have an even length, so ``scan_out`` repeats
``scan_in`` after 1,194 or 1,192 shifts, and flop *k* of a chain (counted from 0 at ``scan_in``)
holds the shifted bit inverted when *k* is odd. A chain of odd length would get an inverter in place
of its output buffer. The order of each chain is in ``build/tlb_bank/reports/scan_chains.rpt`` for the
shift simulation, which is still to be written.

SRAM pins off the M4 tracks
---------------------------

The first detailed route stopped at once: the router found no access point for 1,456 of the 1,600
SRAM signal pins.

The SRAM pins lie 0.096 um apart on M4 from 0.060 um above the macro's origin, and M4's tracks are
0.048 um apart. Stacked at 11.2 um from 17.705 um, every macro had its pins a third or two thirds of
a track off the grid, because 11.2 um is 233.3 tracks. ``flow/macros_tlb_bank.tcl`` now puts every
macro on a whole track. A pitch of 11.232 um (234 tracks) left 0.032 um between the macros'
obstructions, and the router flagged all 14 gaps, because M4 wants 0.072 um beside wide metal. The
macros now stand 11.28 um apart (235 tracks, 0.08 um gaps), and each column spans 17.424 to
107.584 um, centred where the old one was. The pin bands (below 16.705 and above 108.305 um) are
unchanged.

Clock tree
----------

The tree is built with ``set_wire_rc -clock`` on M5, BUFx4 to BUFx12 and a 20 ps skew bound. The
SRAMs' clock pins come off the net before the tree, so that they get no macro tree of their own. In
the first pass each was then joined to the nearest leaf net of the register tree. Sign-off showed that
this was wrong: an SRAM clock pin loads 25 fF, as much as 50 flop clock pins, and the leaves that took
two of them reached 131.8 ps of slew at TT (limit 60) and put their flops 61 ps after the mean:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.060657 ns (at most 0.04445), entry_valid[3][28]$_SDFFE_PP0P_/CLK
   fail slew/func/TT: 131.8 ps (at most 60), entry_valid[3][28]$_SDFFE_PP0P_/CLK; 127 of 2386 pins over

Each SRAM now has a BUFx8 of its own on the input of the nearest leaf buffer, and the leaves keep
their flops alone. ``clocks`` passes. The tree has 350 buffers, 232 to 244 ps of latency and 12 ps of
skew at SS.

Port buffers
------------

The first sign-off also found 18 inputs that reach logic straight from the pin (``bfill_asid[*]``,
``cfg_inv_asid[*]``, ``lkp_valid``, ``bfill_valid`` and others). The scan stage now puts a buffer
behind every input that reaches anything but buffers, inverters and SRAM pins (186 in the bank), and
keeps them from later repair. ``electrical`` passes.

Results
-------

Hold is repaired at FF with 15 ps over the 8 ps uncertainty: 1,647 hold buffers after the tree and
232 after global route, most of them on the scan paths from QN to SI. Global routing had no overflow
(33% of the resources used, the tightest spot at 103%). The router ended clean after seven passes
(1,642, 242, 115, 76, 56, then 0 violations).

=============================== ============= ============ =============
Figure                          Placed (p6)   r1, first    r1, second
=============================== ============= ============ =============
Cells (no fill)                 13,014        16,052       15,507
Cell area (um2)                 n/r           2,316        2,280
Utilization                     51.6%         56.6%        55.9%
SLVT cells                      0.6%          1.4%         1.4%
Setup at SS, func (flow, ps)    +44           +4.1         +9.1
Hold at FF, func (flow, ps)     n/a           +14.3        +13.9
Setup at SS, shift (flow, ps)   n/a           +9,115       +9,120
Global route overflow           n/a           0            0
Router violations               n/a           0            0
Sign-off setup at SS (ps)       n/a           +15.6        +7.8
Sign-off hold at FF (ps)        n/a           +13.6        +13.5
=============================== ============= ============ =============

The flow figures come from ``final_report.tcl`` on extracted wires, one session a mode; hold in shift
mode is the same as in func (+38.6 ps at SS, +13.9 ps at FF). The worst setup path at SS is
``cfg_inv_asid[6]`` at its 550 ps budget into ``entry_valid[6][15]``. The picture is
``doc/images/tlb_bank_routed.png``.

Sign-off
--------

The first whole run (``signoff run signoff/tlb_bank.toml``) failed on structure, electrical, clocks,
ir, coverage and record. The second, after the fixes above and with ``-j 6 --record``, fails on three:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_size_en[0]
   FAIL  coverage     fail branches: 78.571 % (at least 90), 33 of 42 covered
   FAIL  ir           fail drop/VDD: 1.1187 % (at most 0.75), 7.83 mV at g_way[2].u_tag.u_macro (3.04, 45.408)
                      fail drop/VSS: 1.0824 % (at most 0.75), 7.58 mV at g_way[5].u_tag.u_macro (3.04, 79.248)
   SIGNOFF FAIL tlb_bank (not signed off): 24 passed; failed: coverage, structure, ir

Timing, clocks, electrical, routing, lvs, drc, grid, equiv and gatesim pass. Each miss has its row in
``signoff/pending``. The first two belong to the RTL and the bench. The IR run feeds the bank's M5
straps where the top's M8 rows cross them, 10 um apart for each net (``[power]`` in
``signoff/tlb_bank.toml``). The standard cells drop at most 1.6 mV (0.22%), but each SRAM's 0.7 mA
enters at one point of one M4 bar near the macro's centre. From there it crosses a 2-cut V4 via
(about 6 ohm) and the 0.12 um M5 straps (3.9 ohm a micron) to the nearest feed, about 7.8 mV in all.
Wider M5 straps, or a second pair over each SRAM column, are the next thing to try.

Not checked here: the scan chains have not been shifted in simulation, and the bank's views for the
top were not written again from the routed database.
