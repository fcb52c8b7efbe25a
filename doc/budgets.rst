Partition port budgets
======================

Each partition is closed and signed off alone, against a time budget at each of its ports. The top
spends the rest of the cycle in its wires and repeaters and in the other partition. This page gives
the budget of every port group of ``tlb_bank`` and ``tlb_resp``, how it was derived, what the placed
top measured, and the slack that the routed partition keeps against it.

How a budget is applied
-----------------------

A partition's constraints give every input a maximum input delay equal to its budget, and every
output a maximum output delay equal to its budget. The minimum delays, for hold, are 0, or below 0
at the response's L2 TLB and east-edge ports, as the specification derives them (Timing budgets). The delays count from
the clock pin of the partition's register whose arrival lies nearest the mean of all its registers,
so a budget means the same at every level once the trees are balanced to one mean arrival. An input
budget is the latest arrival at the pin after the launching edge. An output budget is what lies
outside the pin: the top's wires and repeaters, the other partition's path to its register or the
top's own port budget, and the setup. The 27 ps uncertainty comes on top of it, from the clock. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF.

Derivation
----------

A one-cycle top bus takes about 300 ps of wire and repeaters, which leaves 400 ps at each end. Every
port started with 400 ps, and the ports whose buses did not fit were given the figure that the
placed top measured, with a margin (runs p3 to p6). ``make budgets`` (``flow/budgets.tcl``) reads the
placed top with the partitions' timing views and ideal clocks and reports, for each bus, the latest
arrival at the receiving partition's pin and the time that the top spends behind a sending
partition's pin.

Where two partitions meet, we split the cycle as measured. The bank's results leave it at 169 ps and
cross up to 221 ps of wire, so the bank gets 250 ps to its pin, the wire 250 ps and the response the
rest: the bank's output budget is 889 - 250 - 27 = 612 ps, and the response's input budget is
250 + 250 = 500 ps. The fill broadcast is split the other way: its output budget of 662 ps leaves the
response 889 - 662 - 27 = 200 ps to its pin.

The top places its cells against the partitions' real views, which leave it slack on paths into
registers right behind the pins, so its arrivals move between runs (the lookup bus reached 514 ps in
p4). The budgets take the largest arrival seen, with a margin. The top itself is not held to the
budgets by a constraint of its own. Flat timing across the levels after routing is the check that
they hold together (run r6: setup +15.5 ps, hold +4.66 ps).

Budgets and slack
-----------------

"Measured" gives the specification's range from the placement runs, and the figure of
``flow/budgets.tcl`` on the placed top of run r6 (against the partitions' r4 views): for an input the
latest arrival at the pin, for an output the time outside the pin ("out") or, where two partitions
meet, the arrival at the sending pin from inside ("inside").

The slack is the worst over the group's ports in functional mode, setup at SS and hold at FF, from
``make port-slack``: the partitions of run r4, as the top of run r6 takes them in, timed from their
hand-off netlists, SDCs and sign-off parasitics (``make handoff``). The worst setup of each partition
equals its sign-off figure (bank +14.1 ps, response +11.6 ps). For hold, the hand-off SDC keeps the
reference register that sign-off chooses at SS, where sign-off chooses another at FF, so the hold
figures can differ from sign-off's by a few tenths of a ps.

tlb_bank
~~~~~~~~

========================= ==== ======= ================================= =========================== ========== =========
Ports                     Dir  Budget  Derivation                        Measured (ps)               Setup, SS  Hold, FF
========================= ==== ======= ================================= =========================== ========== =========
``lkp_*``                 in   550 ps  largest arrival (514 ps in p4)    307 to 514; r6 378          +117.8     +21.7
                                       with a margin
``cfg_*``                 in   550 ps  as the lookup bus, which crosses  322 to 408; r6 414          +14.1      +18.1
                                       the banks the same way
``bfill_*``               in   500 ps  measured, with a margin           379 to 380; r6 278          +70.2      +18.9
``rst_n``                 in   400 ps  one-cycle default                 224 to 323; r6 250          +115.4     +20.1
``scan_in``               in   400 ps  one-cycle default                 not measured                +287.3     +13.2
``scan_en``               in   400 ps  one-cycle default                 not measured                held       held
``res_*``                 out  612 ps  889 - 250 - 27, the bank's share  162 to 169 inside;          +116.8     +39.4
                                       of the results' cycle             r6 151 inside
``scan_out``              out  400 ps  one-cycle default                 not measured                +289.8     +49.1
========================= ==== ======= ================================= =========================== ========== =========

``scan_en`` is held at 0 in functional mode and at 1 in shift mode, so neither sign-off mode times a
path from it. The flow's own mode gives it 11 periods.

tlb_resp
~~~~~~~~

========================= ==== ======= ================================= =========================== ========== =========
Ports                     Dir  Budget  Derivation                        Measured (ps)               Setup, SS  Hold, FF
========================= ==== ======= ================================= =========================== ========== =========
``res0_*`` to ``res3_*``  in   500 ps  250 + 250, the bank's share and   382 to 390; r6 340          +11.6      +11.4
                                       the wire's
``sb_*``                  in   400 ps  one-cycle default                 198 to 246; r6 245          +15.3      +11.1
``cfg_*``                 in   400 ps  one-cycle default                 336 to 360; r6 231          +16.0      +14.8
``rst_n``                 in   400 ps  one-cycle default                 336 to 360; r6 252          +140.4     +34.5
``scan_in``               in   400 ps  one-cycle default                 not measured                +277.4     +24.6
``miss_ready``,           in   510 ps  the top's 445 ps, its port        455 to 465; r6 456          +17.1      +14.4
``fill_*`` inputs                      buffer (20 ps) and the derates
                                       against its reference (28 ps)
``rst_n_async``           in   889 ps  one period, no hold check: it     not measured                +188.8     none
                                       only forces three outputs low
``bfill_*``               out  662 ps  889 - 200 - 27, 200 ps left to    74 to 108 inside;           +43.1      +40.9
                                       the response                      r6 121 inside
``slot_req``              out  500 ps  measured (468 ps in p5), with a   371 to 468 out; r6 327 out  +252.1     +40.7
                                       margin
``rsp_*``                 out  480 ps  the top's 400 ps, and the east    442 to 443 out; r6 401 out  +230.1     +38.6
                                       ports' buffers and wires
``miss_valid``,           out  560 ps  the top's 445 ps, and up to 78 ps 488 to 523 out; r6 446 out  +28.8      +59.6
``miss_vpn``,                          between the response's pins and
``miss_asid``                          the east ports
``fill_ready``            out  490 ps  the top's 445 ps and 39 ps of     445 out; r6 445 out; rel1's +175.5     +81.8
                                       port buffer and wire, with a      placed top 484 out, without
                                       margin                            the 27 ps
``scan_out``              out  400 ps  one-cycle default                 not measured                +253.2     +46.4
========================= ==== ======= ================================= =========================== ========== =========

The ``miss_*`` outputs leave the response only 889 - 560 - 27 = 302 ps. Aligning the top's east ports
with the response's pins would give back the time that the top spends between them.

Final run
---------

The same two steps on run r7: ``make budgets`` on the placed top (the partitions' final views) and
``make port-slack`` on the partitions' hand-off files, worst bus for each.

- tlb_bank, ``make budgets``: arrivals ``lkp_*`` 301 ps (budget 550), ``cfg_*`` 351 ps (550),
  ``rst_n`` 298 ps (400), ``bfill_*`` 245 ps (500). ``make port-slack``: setup at SS +14.1 ps
  (``cfg_inv_asid``), hold at FF +13.2 ps (``scan_in``); ``lkp_*`` +117.8 ps setup.
- tlb_resp, ``make budgets``: arrivals ``res*`` 342 ps (500), ``sb_*`` 256 ps (400), ``cfg_*``
  263 ps and ``rst_n`` 353 ps (400), ``fill_*`` 459 ps and ``miss_ready`` 461 ps (500); outside
  the pins ``slot_req`` 379 ps (500), ``rsp_*`` 443 ps (480), ``miss_*`` 478 ps (560),
  ``fill_ready`` 511 ps (480). ``make port-slack``: setup at SS +16.8 ps (``res3_data``), hold at
  FF +10.6 ps (``sb_lane_valid``).

On release run rel1 (commit 416016c) ``make port-slack`` ran again on the partitions' hand-off files,
whose budgets now count from a register that no clock gate drives, near the mean at SS and FF (the
bank's 1.10 ps before the mean at SS): tlb_bank setup at SS +15.1 ps (``cfg_inv_asid``), hold at FF
+14.5 ps (``scan_in``), ``lkp_*`` +118.9 ps setup; tlb_resp setup at SS +16.8 ps (``res3_data``),
hold at FF +10.6 ps (``sb_lane_valid``). ``make budgets`` did not run again in rel1.

On release run rel11 (commit bbd6f69, after the build of ``make signoff``) ``make port-slack`` ran on
the partitions' hand-off files again: tlb_bank setup at SS +24.3 ps and hold at FF +4.2 ps (both
``cfg_inv_asid``), ``lkp_*`` +119.8 ps setup; tlb_resp setup at SS +24.8 ps (``res1_data``), hold at
FF +2.5 ps (``res2_way``). ``make budgets`` did not run in rel11.

At placement ``fill_ready`` took 511 ps outside the response, over its 480 ps budget. The report
counted the 27 ps setup uncertainty into the time outside, which the response's SDC adds to the
output delay as well. Without it the top spends 484 ps there: its own 445 ps, and 39 ps in the port
buffer (``BUFx2_ASAP7_75t_L``, 38.8 ps) and 4 um of wire across the east strip, the same on the routed
top. The budget left 35 ps for what takes 39, so it is now 490 ps, and ``flow/budgets.tcl`` gives the
time outside an output pin without the uncertainty. The "out" figures of earlier runs above include
it.
