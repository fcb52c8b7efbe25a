t1: trial metal-only change on the response
===========================================

The trial rehearses the metal-only flow on release 1.2's response (run r11's layout, the same DEF
as the release build's): one gate in each of the 32 lanes' result logic is rebuilt from a spare,
and the function stays as it was. ``make eco-trial-patch`` wrote ``eco/tlb_resp_trial.patch`` from the
response's final database, ``make trial-tlb_resp`` built the variant in ``build/tlb_resp_trial``, and
``signoff run signoff/tlb_resp_trial.toml --record`` judged it whole. It is a build variant, not part
of the release.

Patch and routing
-----------------

The generator takes, for each lane, a gate whose fan-out ends only at that lane's result registers,
with at least 100 ps of setup slack at SS and 10 ps of hold at every load of its nets, whose nets lie
on M4 and below, and a free spare of its own master within 20 um (nearest first). The old gate keeps
its inputs and loses its output; the spare takes the same inputs and drives the old output net.

=================================== ===============================================================
Figure                              Trial
=================================== ===============================================================
Spares used                         32 of 400: 25 ``INVx1``, 5 ``AND2x2``, 2 ``AO221x1``, from 15 groups
Distance from spare to its gate     0.43 to 17.98 um (Manhattan, cell centres); 14 under 3 um
Nets rerouted                       91: 32 outputs, 44 inputs, 15 tie nets
Layers changed                      M1, V1, M2, V2, M3, V3, M4 (``eco compare``); V4 to M6 unchanged
Untouched nets                      25,424 of 25,515 wired exactly as released
=================================== ===============================================================

The stage log::

    eco: 25424 nets held, 91 to route on M2 to M4
    eco: routed 91 nets
    eco: laid the wires of 91 nets
    eco compare: 25515 nets, 91 touched, 25424 wired as released, 0 untouched but changed; layers changed: M1 V1 M2 V2 M3 V3 M4; PASS

The spare list of each lane is in the patch's comments. The three failures that the flow must show
(a cell that is not a spare, a spare used twice or already in use, a cell that would have to be added,
moved or resized) each stop ``make eco-patch-checks`` with their own message (8 passed, 0 failed).

Sign-off
--------

``SIGNOFF PASS tlb_resp_trial: 28 passed``; ``frozen`` 8 of 8 (base_layers, pins, outline, ports and
the layers V4, M5, V5 and M6 with 0 changes each; cells added, removed, resized and moved 0, nets
rerouted 91), ``equiv`` 5 of 5 against the released synthesis netlist, ``rtl`` against the unchanged
RTL. The sign-off command reads ``[frozen] layers`` as the layers that must not change, so the table
names the kept layers and its reason names the ones that may change (M1 to M4, V1 to V3).

================================ ================ ================
Figure                           Released         Trial
================================ ================ ================
Setup, func, SS (sign-off)       +32.03 ps        +32.01 ps
Hold, FF (sign-off)              +1.41 ps         +1.42 ps
Power (sign-off)                 11.372 mW        11.383 mW
Wire length (sign-off)           190,654 um       190,991 um
Flat, func SS: setup, hold       +36.71, +13.66   +36.71, +13.67
Flat, func FF: setup, hold       +212.61, +1.00   +213.22, +1.00
Flat, shift SS: setup, hold      +67.96, +13.66   +67.70, +13.67
Flat, shift FF: setup, hold      +230.07, +1.00   +229.95, +1.00
================================ ================ ================

The flat rows are ``make trial-flat-timing`` and ``make trial-flat-timing-reference`` with the last
top of run r11 and its sign-off parasitics.

Time: the patch 4 to 6 s, the variant 10 to 15 s (applying 0.4 s, routing 4.1 s, splicing and
checking 0.7 s, comparing 3.2 s, GDS 3.0 s), the whole sign-off 17 min at four jobs beside other
runs, each flat timing target about 30 s.

Not checked: the generator judges slack with the flow's own extraction; the splice's branches for
wire junctions and block vias were not exercised by this patch; used spares keep their dont_touch
flag; a touched net that has released wires above M4 is refused rather than routed.
