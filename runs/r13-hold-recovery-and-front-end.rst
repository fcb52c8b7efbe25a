r13: the response's hold buffers, the top's clock resize, the front end's M6 beside the M8 rows
================================================================================================

Release 1.3 (run rel13, commit 0ba1e88) missed two of its job's bounds: the response took 1,244
hold buffers against the 1,213 allowed, and the levels' register means lay 13.8 ps apart at SS
against 10. This run takes each back to its cause, and meets a third problem on the way: the top's
global route overflowed by a track in the front end, beside the M8 rows' via stacks, in the first
build with the response's new views. Builds ran at six threads, up to three side by side, each in a
scratch copy of the checkout with its own build folder, from release 1.3's development build; sign-off
runs at four to six jobs.

The response's hold buffers
---------------------------

Release 1.3's routed response was timed in a session of its own with sign-off's FF parasitics
(``signoff/tlb_resp/parasitics/FF.spef`` of run rel13) in the functional mode: for each of its
1,244 hold buffers, the worst hold path through it, that path's slack and the buffer's delay on it.
The paths kept 6.1 to 57.9 ps of slack, half of them more than 16.6 ps, against the 2 ps margin
over the 8 ps uncertainty; 1,234 kept more than 10 ps. By the input that the path starts from:

================================== ======= =============================== =========================
Paths from                         Buffers Slack at the buffer (ps)        Buffers that could go
                                           lowest, median, 90th percentile with 2 ps kept
================================== ======= =============================== =========================
``sb_lane_offset``                 705     9.7, 16.2, 19.9                 19
``sb_lane_port``                   65      12.4, 16.7, 20.0                1
``cfg_key``                        59      13.8, 16.1, 21.9                19
``res0_data`` to ``res3_data``     136     10.9, 28.8, 34.2                103
``fill_vpn``, ``fill_ppn``         100     6.1, 20.1, 29.7                 44
all                                1,244                                   238
================================== ======= =============================== =========================

A buffer could go where its path's slack less its delay on the path keeps the margin, counted down
each path's chain. The side-band's lane offsets take one buffer a bit (672 bits, 705 buffers, an
``HB3xp67`` or ``HB4xp67`` of about 28 ps), and without it a bit misses by about 12 ps, so those
stay. The bank results, fills and configuration key had buffers that their paths no longer need. The
same database timed as the flow times it before routing (both corners in one session, the
placement's estimate) gives the same slacks within 0 to 4 ps on average by group, and so does the
tree stage's database after its hold repair: the surplus was there when that repair ended, and the
flow's estimate does not explain it. The repair does not take back a buffer that a later one made
needless; which of its steps left each surplus was not traced.

The ECO round now takes out such buffers on its extracted routes (``ECO_HOLD_RECOVERY``, in ps over
the level's hold margin): most spare first, each path read again after every removal, each joined
net's wires taken off for the router; the round's hold repair then runs as before. The resizer
keeps some buffers, a port's feedthrough buffer or a constrained one; 8 of the first 10
it kept in the run at 3 ps join an input port (``res*_data``) to its loads.

================================== ============ ============ ================= ===============
Response's ECO round               Taken out    Kept         Hold buffers      Sign-off setup,
                                                             after the round   hold (ps)
================================== ============ ============ ================= ===============
release 1.3 (no recovery)          0            0            1,244             +23.7, +1.6
recovery at 3 ps                   52           30           n/a (flow only)   n/a
recovery at 1 ps                   81           43           1,163             +24.5, +1.6
recovery at 0 ps                   112          51           1,132             +24.6, +1.5
================================== ============ ============ ================= ===============

The round's repair put 5 buffers back in both cases. Sign-off's figures are ``signoff run
signoff/tlb_resp.toml --only parasitics,slack``. The response keeps 1 ps over the margin, for the
flow's extraction against sign-off's. The worst hold path is the same internal path in all three.

The top's clock resize
----------------------

``tlb_top.CLOCK_RESIZES`` is now empty: the one entry of release 1.3 (banks 0 and 1's leaf, a
``BUFx8`` sized to a ``BUFx4``) put the levels' register means 13.8 ps apart at SS, and run r12's
build nr, the release's layout without it, kept them within 6.6 ps at SS and 8.8 ps at FF with the
same slack. The specification's clock paragraph says so.

The front end's M6 beside the M8 rows
-------------------------------------

With the response's new views the top's second global route (after the repair on the global routes)
overflowed by one track on one gcell edge, M6, at x 32.5 um, y 12.0 um, inside the front end, on
the M8 row at y 12 um. Run r12 had met the same in five builds, on M4, M6 or M7 and on other rows.
``make band-demand`` at x 10 to 16 um, y 24 to 30 um (a spot of the same kind, in the build with
three cut rows below) counted 40 logic cells, 31 repeaters, 26 front-end flops and 2 clock buffers,
and at the busiest cut 51 nets on M6 against 81.5 free tracks: the spot as a whole has room. The
edges that overflow lie each beside a via stack from the M5 straps to the M8 row. The core grid's
stacks had seven rows of cuts, which fill the M8 row's 0.544 um, and their M6 pads, 0.534 um tall,
took 8 of the 9 M6 tracks of the gcell row, once every 2.88 um along each row. An edge with one or
two tracks left loses a whole track to the 10% held back on M6, so a single net more overflows it.

Each change was built three times with other partitions' views: the response of this run (recovery
at 1 ps), release 1.3's response, and the response with recovery at 0 ps. Global route is both of
the stage's routes, no allowance:

==================================================== ======================= =========================
Change                                               Builds that overflowed  Where
==================================================== ======================= =========================
none (seven cut rows)                                1 of 1                  M6, y 12 um, second route
stacks of three cut rows                             1 of 1                  y 27 um, first route
stacks of four cut rows                              1 of 3                  y 97 um, first route
seven rows, placement's routability aim at 0.9 of    2 of 3                  y 122, 52, 82 um
the capacity (``-routability_target_rc_metric``)
stacks of two cut rows                               0 of 3
==================================================== ======================= =========================

The core grid's M5 to M8 stacks (the top's own cells: front end, channels, north band and east strip)
now have two rows of cuts (``add_pdn_connect -max_rows 2``); their M6 pads take 2 tracks. The
partitions' stacks keep every row. The three builds with two rows routed without router violations;
the flow's own final reports gave setup +43.3, +45.6 and +36.2 ps at SS and hold +6.0, +5.9 and
+5.8 ps at FF, with 2,451, 2,677 and 3,378 hold buffers at the top. The last of these is over the
top's 3,326: the top's hold buffers spread this widely from one partition view to the next. Sign-off
``--only ir`` of the first build: the top's drop 1.02% on VDD (release 1.3: 1.30%) and 1.84% on VSS
(1.61%), within its 2.25% share. The release's whole run of the same layout (run rel131) reads
1.60% on VDD and 1.84% on VSS; why the VDD figures differ was not traced.

Timing views, one corner a session
----------------------------------

The flow writes each partition's timing view in a session with one corner loaded (``flow/abstract.tcl``
and the hand-off's ``flow/handoff.tcl``). Read in this run from release 1.3's development build, the
bank's views give its outputs a clock-to-output of 153 to 194 ps at FF, 194 to 251 ps at TT and 263
to 350 ps at SS, so the fast view carries the fast corner's delays.

What was not done
-----------------

- The recovery was tried on the response alone; the bank and the top keep their hold buffers as
  repaired.
- The sign-off figures above are ``--only`` runs of single checks; the whole sign-off of this run's
  layouts is the release run (rel131).
- A scratch build with ``SPARE_LEAF_REACH`` at 25 um, tried after the release run showed one spare
  flop clocked 60 ps after every other register (run rel131), left 93 spare flops as sinks of the
  tree builder and put two of them at 410.5 and 397.7 ps at SS in the flow's extraction, against
  385.7 ps for the release layout's worst (the flow's extraction as well): no cure.
- The scratch session scripts that timed the hold buffers were not kept in the project; the ECO
  round's log prints what the recovery did.
