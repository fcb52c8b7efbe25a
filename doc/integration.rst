Integration notes
=================

elmali-tlb reaches the shader core's integration as one hardened block, ``tlb_top``, with the four
banks and the response inside it as hardened partitions. These notes give what the core needs to
place, route, clock, reset, test and feed the block. Ports, registers and the behaviour behind them
are in the interface description and the specification.

The figures below are of run r7, in which every level gives SIGNOFF PASS, and of run r8 for the
top's timing (r7's routed top after an ECO round, also SIGNOFF PASS), unless a row says otherwise;
rows of runs r4 and r6 stand beside them where a figure changed. Run r6 had 19 scan chains and run
r7 has 20. The release run rel1 (release 1.0, commit 416016c) rebuilt every level from a clean clone
to the layouts of r7 and r8, and its reports give the same sign-off, flat timing, clock, pin, scan,
IR and power figures as those below; its hand-off figures are in their own rows. Release 1.1 (commit
bbd6f69, run rel11) changes the layouts inside the outline: fewer hold buffers at every level and
the top's clock tree. Its outline, pins, keep-outs, scan chains and supply plan are those of r7; its
clock, timing, power and IR figures, and its hand-off figures, are in rows of their own (rel11).

Views
-----

``make handoff`` writes the views of every level into ``build/handoff/LEVEL/`` from the level's final
database and sign-off's parasitics, and then reads each of them back as the core would
(``make handoff-check``). The views are only written from files that sign-off read: the level's DEF,
GDS and constraints, and for the top the partitions' views. Each folder holds a README that lists
its files with the run's sign-off verdict, and ``sources.txt`` with the SHA-256 sums of the sources.

=========================== ==========================================================================
File                        Content
=========================== ==========================================================================
``LEVEL.gds``               the level's final GDS, with the partitions merged in; the SRAM cells
                            (``fakeram_32x46``) are empty, since the kit has no layout for them
``LEVEL.lef``               abstract, with the shapes within 1 um of the edge (0.25 um for the
                            response) and the rest closed; the bank's supply pins cut at the top's
                            M8 rows
``LEVEL_SS.lib``,           timing view at each corner, written in a session with that corner alone,
``LEVEL_TT.lib``,           without driving cells and with ``scan_en`` free, so that the shift arcs
``LEVEL_FF.lib``            are in it
``LEVEL.v``                 final netlist, fill and tap cells included
``LEVEL_SS.spef``,          parasitics of sign-off's extraction at each corner
``LEVEL_TT.spef``,
``LEVEL_FF.spef``
``LEVEL_func.sdc``,         constraints of each mode, with the port budgets as input and output delays
``LEVEL_shift.sdc``         against one register's clock pin; the file reads no other file
``LEVEL_pins.rpt``          pins by edge and layer
=========================== ==========================================================================

Times in the SDC and Liberty files are in ps and capacitances in fF. The SRAM has a typical view only,
so every timing view of ``tlb_bank`` and ``tlb_top`` is an estimate, and each says so in its first
line. The response holds no SRAM.

Each budget in the SDC counts from one register's clock pin, which the file names. Sign-off takes,
at each corner in a session of its own, the register whose clock arrives nearest the mean of the
level's registers; one file can name only one register for both corners. The SDC's session loads SS
and FF and takes, for each clock, the register nearest the mean at both corners, among the registers
that no clock gate drives: with its test enable held at 1 the kit's clock gate passes no edge in the
timer, so in shift mode a register behind a gate has no clock arrival, and a budget counting from it
would not time. Both modes' files name the same register, and ``build/handoff/logs/LEVEL_references.txt``
lists it; the hand-off log gives its distance from the mean at each corner. Timed with the hand-off
files alone, a level's slack can therefore differ from sign-off's by that distance.

=========== ====== ========================== ========================== ====================
Level       Run    Setup, func, SS (ps)       Hold, func, FF (ps)        Source
=========== ====== ========================== ========================== ====================
tlb_bank    r4     +14.1 (sign-off +14.1)     +13.2 (sign-off +13.4)     ``make handoff-check``
tlb_resp    r4     +11.6 (sign-off +11.6)     +8.7 (sign-off +8.7)       ``make handoff-check``
tlb_top     r6     +40.5 (sign-off +40.5)     +4.9 (sign-off +4.7)       ``make handoff-check``
tlb_bank    r7     +14.1 (sign-off +14.1)     +13.2 (sign-off +13.4)     ``make handoff-check``
tlb_resp    r7     +16.8 (sign-off +16.8)     +8.4 (sign-off +8.4)       ``make handoff-check``
tlb_top     r8     +47.5 (sign-off +47.5)     +5.4 (sign-off +5.1)       ``make handoff-check``
tlb_bank    rel1   +15.1 (sign-off +14.1)     +13.4 (sign-off +13.4)     ``make handoff-check``
tlb_resp    rel1   +16.8 (sign-off +16.8)     +8.4 (sign-off +8.4)       ``make handoff-check``
tlb_top     rel1   +47.5 (sign-off +47.5)     +5.2 (sign-off +5.1)       ``make handoff-check``
tlb_bank    rel11  +24.3 (sign-off +23.4)     +1.0 (sign-off +1.0)       ``make handoff-check``
tlb_resp    rel11  +24.8 (sign-off +25.0)     +2.3 (sign-off +2.3)       ``make handoff-check``
tlb_top     rel11  +50.7 (sign-off +50.7)     +3.2 (sign-off +1.9)       ``make handoff-check``
=========== ====== ========================== ========================== ====================

The rows of r4 to r8 count from the register nearest the mean at SS alone, which could sit behind a
clock gate; those of rel1 from the ungated register that the hand-off logs name: the bank's is
1.10 ps before the mean at SS and 0.97 ps after it at FF, the response's on the mean, and the top's
``clk`` register 3.47 ps before the mean at SS and 0.75 ps before it at FF. In rel11 the bank's
register is 1.09 ps before the mean at SS and 1.09 ps after it at FF, the response's 0.24 ps before
and 0.25 ps after, and the top's ``clk`` register 0.43 ps before and 0.07 ps after. The top's worst
hold path at FF in rel11 is the same in sign-off and in the hand-off files (``req_vaddr[1397]`` to
``u_frontend.addr[1397]``); the hand-off files give it 1.3 ps more, which was not traced further.

In shift mode:

=========== ====== ========================== ==========================
Level       Run    Hold, shift, SS (ps)       Hold, shift, FF (ps)
=========== ====== ========================== ==========================
tlb_bank    rel1   +20.5 (sign-off +21.6)     +14.5 (sign-off +13.4)
tlb_resp    rel1   +28.4 (sign-off +17.8)     +9.1 (sign-off +8.4)
tlb_top     rel1   +11.8 (sign-off +11.7)     +5.2 (sign-off +5.1)
tlb_bank    rel11  +15.5 (sign-off +15.5)     +3.7 (sign-off +1.0)
tlb_resp    rel11  +17.3 (sign-off +9.8)      +3.2 (sign-off +2.3)
tlb_top     rel11  +15.9 (sign-off +13.6)     +7.1 (sign-off +1.9)
=========== ====== ========================== ==========================

Sign-off times the kit's cells from copies of their Liberty files in which the clock gate's arc from
``CLK`` to ``GCLK`` has no ``when`` condition; with the kit's own files, as the hand-off check reads
them, the timer finds no rising ``clk`` edge at those registers in shift mode, so they are not timed
there (a session on the response's hand-off files, run rel1: no rising arrival at
``u_fill.perm_q[3]$_DFF_P_/CLK`` and no hold path to it in shift mode, 17.8 ps in func mode). This is why the response reads 10.6 ps more hold at SS in shift mode than sign-off: its
worst hold path in sign-off's shift run at SS, from ``fill_perm[3]`` to ``u_fill.perm_q[3]``, ends at a
register behind the gate ``u_fill.u_gate_fill.u_icg``. Timing shift mode with the kit's
Liberty leaves those registers out.

Outline and pins
----------------

The block is 356.022 x 130.950 um, long from west to east: the front end at the west edge, then the
four banks and the response, and a strip of 4.32 um for the east ports. Requests enter at the west
edge and results leave at the east edge, beside the L2 TLB ports. Clock, resets, scan and APB take
the north edge. The south edge has no pin.

====== ====== =========== =========== ================================================================
Edge   Layer  Pins, r6    Pins, r7    Ports
====== ====== =========== =========== ================================================================
west   M4     919         918         ``req_*``
west   M6     665         666         ``req_*``
east   M4     851         745         ``rsp_*``, ``miss_*``, ``fill_*``
east   M6     756         862         ``rsp_*``, ``miss_*``, ``fill_*``
north  M5     58          63          ``clk``, ``pclk``, ``rst_n``, ``scan_en``, ``apb_pready``, part
                                      of ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``scan_*``
north  M7     66          63          ``preset_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
                                      ``apb_pslverr``, the rest of the APB and scan buses
====== ====== =========== =========== ================================================================

Most buses use both layers of their edge. ``LEVEL_pins.rpt`` gives each bus with its edge, width and
layers. Run r7 has two more north pins than r6 (``scan_in[19]``, ``scan_out[19]``).

Keep-outs and routing
---------------------

The block routes its signals on M1 to M7 and lays its supply mesh on M8 and M9, so it takes every
layer over its whole outline. The abstract closes M1 to M9 over the outline except within 1 um of
each edge, where its own shapes are given as they are drawn. The core routes nothing over the block
and reaches each pin from outside the edge on the pin's layer.

The abstract's supply pins are the ends of the block's rails and straps at the edges: the M1 and M2
rails at the west and east edges, M7 straps at the south edge over the response, and M8 rows at the
west and east edges. The block is not fed through them (see Power).

Clocks
------

======== ========= ====================== ====================================== =====
Clock    Pin       Period                 Arrival at the registers after the pin Run
======== ========= ====================== ====================================== =====
``clk``  north, M5 889 ps; 10 ns in shift SS 338.6 to 379.0 ps, mean 349.6 ps;   r6
                                          FF 197.4 to 221.5 ps, mean 205.2 ps
``pclk`` north, M5 10 ns                  SS 63.9 to 65.0 ps, mean 64.4 ps;      r6
                                          FF 37.6 to 38.7 ps, mean 38.1 ps
both     north, M5                        SS 334.0 to 386.2 ps; FF 187.5 to      r7
                                          223.1 ps (``clk``); ``pclk`` SS 63.3
                                          to 64.4 ps, FF 37.1 to 38.2 ps
``clk``  north, M5 889 ps; 10 ns in shift SS 322.4 to 347.5 ps, mean 335.0 ps;   rel11
                                          FF 189.6 to 210.1 ps, mean 198.4 ps
``pclk`` north, M5 10 ns                  SS 62.8 to 64.3 ps, mean 63.4 ps;      rel11
                                          FF 36.9 to 38.3 ps, mean 37.4 ps
======== ========= ====================== ====================================== =====

Arrivals are taken midway between the early and the late arrival at each register clock pin, with
the pin driven by a ``BUFx4_ASAP7_75t_L``. The ranges cover the registers of every level and come
from ``make flat-timing`` (its clock reports). The means are sign-off's, over the top's own
registers. At SS the top's registers sit at 338.6 to 358.6 ps, the banks' at 338.9 to 355.0 ps,
their SRAMs at 349.3 to 358.5 ps, and the response's at 363.3 to 379.0 ps, one buffer later by
design. At TT sign-off gives means of 258.0 ps (``clk``) and 47.7 ps (``pclk``). In rel11 no level
is clocked late: the means of each level's registers lie within 6.8 ps of each other at SS (top
334.9 ps, banks 330.8 to 333.8 ps, response 337.6 ps) and within 4.6 ps at FF, and sign-off gives
means of 248.3 ps (``clk``) and 46.9 ps (``pclk``) at TT.

The block's tree is built and balanced inside it, so the core's tree ends at the two clock pins.
Every port budget counts from the mean arrival at the block's registers, so the core's registers that
exchange data with the block must be clocked at that time: the core's tree must deliver ``clk`` to
the pin about 350 ps at SS (205 ps at FF) ahead of those registers' own clock (335 ps and 198 ps in
release 1.1). ``clk`` and ``pclk``
are asynchronous to each other, and every crossing between them is inside the block.

Port budgets
------------

The budgets are the top's sign-off limits, which belong to the specification, and its constraints.
An input budget is the latest arrival at the pin after the launching edge. An output budget is the
time that the core may spend from the pin to its capturing register, setup included.
Every minimum is 0. The core drives each input as a ``BUFx4_ASAP7_75t_L`` would, and loads each
output with no more than 5 fF.

=============================================== ====== ===== ====== ========================
Ports                                           Edge   Dir   Clock  Budget
=============================================== ====== ===== ====== ========================
``req_valid``, ``req_vaddr``, ``req_mask``,     west   in    clk    355 ps
``req_asid``, ``req_write``, ``req_tag``
``req_ready``                                   west   out   clk    355 ps
``rsp_*``                                       east   out   clk    400 ps
``miss_ready``, ``fill_valid``, ``fill_vpn``,   east   in    clk    445 ps
``fill_asid``, ``fill_size``, ``fill_ppn``,
``fill_perm``, ``fill_attr``
``miss_valid``, ``miss_vpn``, ``miss_asid``,    east   out   clk    445 ps
``fill_ready``
``apb_paddr``, ``apb_psel``, ``apb_penable``,   north  in    pclk   4 ns
``apb_pwrite``, ``apb_pwdata``
``apb_prdata``, ``apb_pready``, ``apb_pslverr`` north  out   pclk   4 ns
``scan_en``, ``scan_in``, ``scan_out`` of the   north  both  clk    400 ps
``clk`` chains
``scan_in[8]``, ``scan_out[8]``                 north  both  pclk   4 ns
``rst_n``, ``preset_n``                         north  in    none   889 ps, no hold check
=============================================== ====== ===== ====== ========================

The resets assert without a clock and are released through synchronizers, so they are bounded by one
``clk`` period only. In shift mode the clocks run at 10 ns and sign-off holds every port to 355 ps.

Resets
------

``rst_n`` resets the main (``clk``) domain and ``preset_n`` the APB (``pclk``) domain. Both are active
low, asserted asynchronously, and released inside the block through a two-flop synchronizer and two
more flops in their own domain, so the internal reset ends four edges of its clock after the pin
rises. Every other flop resets synchronously, so the clock must run while a reset is held. The
testbench holds ``rst_n`` low for 6 to 12 ``clk`` cycles and ``preset_n`` for 2 to 12 ``pclk``
cycles, with both clocks running. Shorter resets are not verified.

From the fall of ``rst_n``, ``req_ready``, ``rsp_valid``, ``miss_valid`` and ``fill_ready`` are low,
and from the fall of ``preset_n``, ``apb_pready`` is low, so no transfer completes while the logic
behind a port is in reset.

The two resets are independent, and their order is free. An APB access while the main domain is in
reset completes with ``apb_pslverr`` and has no effect. The testbench starts with both asserted.

A main reset drops every miss that this TLB has sent to the L2 TLB, so the core's reset sequence
must also cancel them there:

1. Assert ``rst_n``.
2. Cancel in the L2 TLB every request of this TLB, with the answers that wait to be offered.
3. Release ``rst_n`` only once the L2 TLB has confirmed that none remains.

A fill offered after the release then always answers a request made after it.

Scan
----

Every flop is a scan flop except the first two flops of each reset synchronizer and the APB ready
flop, which clear asynchronously. No chain mixes clock domains.

========= ============================ ============ =========================== ==============
Chains    Owner                        Clock        Flops a chain, r6           r7
========= ============================ ============ =========================== ==============
0 to 7    the top                      ``clk``      1,574 to 1,576 (seven       1,377 or 1,378
                                                    chains, 0 to 6)
8         the top                      ``pclk``     78 (chain 7)                78
9 to 16   ``u_bank0`` to ``u_bank3``,  ``clk``      1,194 and 1,192             1,194 and 1,192
          two chains each, in order
17 to 19  ``u_resp``                   ``clk``      1,296 to 1,298              1,296 to 1,298
========= ============================ ============ =========================== ==============

All 20 chains shift through the routed netlists of run r7 (``make scan-shift-tlb_top``).

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. The clock gates take ``scan_en`` as
their test enable, so every flop is clocked while it is 1. ``scan_in`` and ``scan_out`` have the
budgets above.

The shift protocol that the constraints rest on, which the benches assert (``tlb_scan_enable_check``,
the verification plan's Scan enable protocol):

- ``scan_en`` changes only within 400 ps after a rising edge of ``clk``, which launches it.
- No rising edge of ``clk`` or ``pclk`` follows that edge within 11 ``clk`` periods (9.779 ns).
  ``scan_en`` is therefore held for 11 periods before the first shift edge after it rises and before
  the capture edge after it falls. With both clocks at 10 ns during shift, each change has 10 ns.
- In functional operation ``scan_en`` stays 0.

Power
-----

There is one supply and no power gating. The block is fed from the die's bumps through its M9
straps, and the core must provide:

- one bump array for each rail at a pitch of 40 um, the VSS array 20 um east of the VDD array, in
  three rows over the block, centred on it;
- under each bump a 16 um landing pad whose vias reach the block's M9 straps of its net;
- at most 0.75% of the supply (5.25 mV at 0.7 V) of drop above the landing pads on either rail.

====== ===== ======================================= ===========================================
Rail   Bumps Centres x (um)                          Centres y (um)
====== ===== ======================================= ===========================================
VDD    27    19 to 339, every 40                     25.5, 65.5 and 105.5
VSS    24    39 to 319, every 40                     25.5, 65.5 and 105.5
====== ===== ======================================= ===========================================

The block's own drop limit is 3% of the supply per rail, from the landing pads to the cells, shared
between the levels since their drops add: 0.75% in a partition and 2.25% in the top. The top's
sign-off IR run takes the landing points as ideal sources at the typical 0.7 V, and ``make
power-sources`` writes them into the top's power configuration. The abstract does not show the
bumps or landing pads, and its M9 is closed.

====== ================== ====================================== ==============================
Run    Power (sign-off)   Static IR drop, worse partition + top  Supply plan
====== ================== ====================================== ==============================
r6     297.7 mW, of which VDD 10.74%, VSS 6.86%, fails           27 bumps in all, VDD and VSS
       the partitions                                            alternating on one 40 um array
       259.4 mW
r7     296.6 mW, of which VDD 1.93%, VSS 2.26% (top 1.26%        one array a rail, as above
       the partitions     and 1.56%), passes
       259.6 mW
rel11  296.0 mW, of which VDD 1.96%, VSS 2.33% (top 1.29%        one array a rail, as above
       the partitions     and 1.62%), passes
       258.7 mW
====== ================== ====================================== ==============================

Not checked
-----------

- The release runs' ``make signoff`` ran beside the three ``signoff run --release`` runs of the same
  build, so its wall time is longer than a run alone would take (see the runs' records).
- The core's view of the block: we checked that each view reads in OpenROAD and in the timer and that
  the netlist with its SDC and SPEF times alone, not how the block sits in the core's floorplan,
  grid or tree.
- Exceptions in the timing views: the Liberty writer leaves out path exceptions with ``-through`` or
  ``-to``, which are the bounds between ``clk`` and ``pclk`` and from ``scan_en`` to the ``pclk``
  flops, so the views can be tighter than the block on those paths.
- Registers behind clock gates in shift mode, when timed with the kit's Liberty files (see Views);
  ``make handoff-check`` only checks that each view times; it does not judge the slack.
- Coupling between the block's wires and the core's: the core routes nothing over the block, and the
  SPEF holds the block's own coupling only.
- The drop above the landing pads, which the core must hold to 0.75%: the block's IR runs take the
  pads as ideal sources.
- Antenna rules across the block's edge: sign-off finds no antenna rules in the kit, and the abstract
  carries no antenna figures for the pins.
