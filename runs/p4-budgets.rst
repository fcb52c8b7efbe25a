p4 to p6: partition budgets from the placed top
===============================================

Until p3 both partitions were placed with 400 ps on every port. ``make budgets`` (``flow/budgets.tcl``)
reads the placed top with the partitions' placed views and reports, for each bus, the arrival at the
receiving partition's pin and the time the top spends behind a sending partition's pin. From p3:

.. code-block:: text

   bus              pins                     source  arrival     wire  outside
   lookup           u_bank*/lkp_*                 -      307        -        -
   results          u_bank*/res_*>u_resp/res*      169      390      221        -
   fill_broadcast   u_resp/bfill_*>u_bank*/bfill_*      108      379      271        -
   misses_in        u_resp/miss_ready             -      463        -        -
   misses_out       u_resp/miss_*               299        -        -      523

Three things did not fit 400 ps: the results and the fill broadcast cross the banks (about 220 to
270 ps of wire after the sending partition's register), and the L2 TLB ports carry the top's own
445 ps plus the buffers to the east edge. We split the results' cycle as 250 ps inside the bank,
250 ps of wire and the rest inside the response, and gave the others their measured figure with a
margin (the specification's Timing budgets has the table).

The top is timed against the partitions' real views. With the new budgets its placement let the
lookup bus arrive at 514 ps in p4, because the bank registers those pins at once and the view gave
room. We raised the bank's lookup and configuration budgets to 550 ps, which its B1 registers meet
easily, and p5 showed the slot request at 468 ps behind the response's pin against 440, so it went
to 500 ps. In p6 every measured figure lies inside its budget:

=================== ============ ==========
Bus                 p6 (ps)      Budget (ps)
=================== ============ ==========
lookup in           369          550
bank results out    120 inside   612
response results in 331          500
fill broadcast in   307          500
slot request out    475 outside  500
misses out          515 outside  560
=================== ============ ==========

Placed timing at SS in p6: bank +44 ps (``cfg_inv_asid`` at 550 ps to the B2 match), response +45 ps
(``res0_data`` at 500 ps into the queue's offer match), top +88 ps. The top is still not held to the
budgets by a constraint of its own; flat timing after routing is the check.
