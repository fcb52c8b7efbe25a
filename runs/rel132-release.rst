rel132: release 1.3.2
=====================

Release 1.3.2 is commit b88b49f: release 1.3.1's layout with ``eco/tlb_resp_size_en.patch`` on the
response, which gives the fill path's candidate logic the registered copy of the size enables that the
RTL now has, and the flow's own mode timed on every routed level as a step of ``make signoff`` (run
r14). At that commit, in a clean clone beside the project's checkout (``/work/rel132``, so that the
sign-off command's ``lock`` check compares the locked limits), with an empty build folder (a link to an
empty folder under ``/var/cache``), ``make signoff SIGNOFF_JOBS=8`` built the release's layout, ran the
sign-off command whole on each level with ``--record``, then the project's own checks, their selftests
and the hand-off views. ``signoff run signoff/LEVEL.toml --release`` then ran at every level in the same
clone, into its own output folder, as soon as that level's whole run had ended. All ran on one machine
of 15 cores and 47 GB from 02:09 UTC on 2026-12-24, with nothing else running.

A first pass at 3c15a78 stopped at the hand-off step, the other 26 steps passing: the hand-off's spare
list called the spare check without the patch, which then took the six patched spares as faults.
b88b49f passes the patch there too, and the whole run was made again from a new clone.

Build
-----

``make release-layout`` exported commit 90170bc and built release 1.3.1 from it with its own flow into
the build folder, then applied the patch, wrote the response's views again from the patched database,
synthesized the present RTL for the equivalence checks and merged the top's GDS again. The SHA-256
sums of the ``6_final.gds`` begin:

========== ============================= ==========================
Level      Released (``released/``)      Release 1.3.2
========== ============================= ==========================
tlb_bank   4094c7fb87cb (release 1.3.1)  4094c7fb87cb
tlb_resp   9f6a5c305868 (release 1.3.1)  7cb29622782c (patched)
tlb_top    74dd3ce1cf99 (release 1.3.1)  700993fab068 (merged again)
========== ============================= ==========================

The patch stage's compare: 25,585 nets, 11 touched, 25,574 wired as released, 0 untouched but changed.
The response's abstract LEF written from the patched database equals the released one; its timing
views differ at the enable pins. The build summary's final-report figures are those of the released
layouts' flows, since the patch stage writes no flow report.

make signoff
------------

The summary (``build/release/summary.txt``), as written::

    build                       PASS  final reports, setup SS/hold FF: tlb_bank +23.0/+3.1 ps, tlb_resp +17.4/+2.2 ps, tlb_top +43.3/+6.0 ps
    signoff-tlb_bank            PASS  SIGNOFF PASS, setup +20.6 ps at SS, hold +1.5 ps at FF, 28 checks pass
    signoff-tlb_resp            PASS  SIGNOFF PASS, setup +24.1 ps at SS, hold +1.7 ps at FF, 28 checks pass
    signoff-tlb_top             PASS  SIGNOFF PASS, setup +51.5 ps at SS, hold +3.3 ps at FF, 29 checks pass
    flat-timing                 PASS  setup WNS +44.1 ps, hold WNS +1.7 ps, 0 of 4 sessions fail; clk 308.4 to 391.3 ps at SS, clk 181.4 to 251.8 ps at FF
    flow-mode                   PASS  setup WNS +20.1 ps, hold WNS +1.7 ps, from scan_en +8321.4 ps/+6.3 ps, 0 of 6 sessions fail
    scan-shift-tlb_bank         PASS  SCAN PASS: 2 of 2 chains, 1334 cycles
    scan-shift-tlb_resp         PASS  SCAN PASS: 3 of 3 chains, 1438 cycles
    scan-shift-tlb_top          PASS  SCAN PASS: 20 of 20 chains, 1526 cycles
    xcheck-gate                 PASS  XCHECK PASS: 261 samples, 10 control outputs known, idle and under one wave
    ir-sum                      PASS  VDD 15.92 mV (2.27%), VSS 17.82 mV (2.55%) against 21.00 mV, the worse partition and the top
    check-buses                 PASS  0 of 95 rows fail
    check-final-tlb_bank        PASS  die 48.168 x 125.010 um, SLVT 6.3%, 0 of 15 rows fail
    check-final-tlb_resp        PASS  die 44.712 x 125.010 um, SLVT 13.5%, 0 of 13 rows fail
    check-final-tlb_top         PASS  die 356.022 x 130.950 um, SLVT 10.0%, 0 of 24 rows fail
    flat-timing-checks          PASS  6 bad inputs caught, 0 missed
    scan-shift-selftest         PASS  SCAN SELFTEST PASS: the broken link of chain 1 was found
    scan-shift-enable-selftest  PASS  SCAN ENABLE SELFTEST PASS: the late scan_en was stopped in the shift bench
    xcheck-gate-selftest        PASS  XCHECK SELFTEST PASS: the cut reset left miss_valid and fill_ready unknown
    xcheck-gate-bank-selftest   PASS  XCHECK SELFTEST PASS: the cut bank reset left rsp_hit unknown
    check-selftest              PASS  17 bad inputs caught, 0 missed
    hold-count                  PASS  hold buffers: tlb_bank 280 (at most 283), tlb_resp 1163 (at most 1213), tlb_top 2451 (at most 3326)
    hold-count-checks           PASS  5 bad inputs caught, 0 missed
    check-spares                PASS  spares: tlb_bank 240 cells (1.70%), tlb_resp 400 cells (1.62%), tlb_top 1500 cells (3.23%)
    check-spares-checks         PASS  19 bad inputs caught, 0 missed
    eco-patch-checks            PASS  14 bad inputs caught, 0 missed
    handoff                     PASS  18 of 18 view checks pass; sources of 3 levels as sign-off read them
    resources: wall 1 h 0 min, peak memory 16.9 GB over the run's processes, 8.9 GB in one (build/release/resources.txt)
    release: PASS, 27 of 27 pass

Every step passes. ``check-spares-checks`` counts the two passing cases with the bad ones. The spare
check lists the response's six patched spares (``spare_g012`` and ``spare_g016``: flop, buffer and
first inverter) as wired by the patch, and 38 of its 40 spare flops unused. The run's ``--record``
steps wrote the figures of ``runs/signoff.csv``, committed with this record: the bank's and the top's
are release 1.3.1's; the response's setup, hold, power, wire length, timed endpoints and synthesized
cells changed.

The whole runs' last lines::

    SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_resp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed in each. The response's ``frozen`` check, new in this release, passed against
the released DEF: cells added, removed, resized and moved 0, nets rerouted 11. Its ``equiv`` and
``rtl`` checks compared the patched layout with the present RTL's synthesis and with the RTL. The
bench check ran the twelve runs at every level, ``rtl_simulation_s`` 21.4, 21.4 and 25.4 s.

The flow's own mode
-------------------

``flow-mode`` timed each level's final netlist with ``scan_en`` free, at SS and FF, with the
parasitics of this run. Worst slack by session (ps):

========== ====== ======= ====== ================== =================
Level      Corner Setup   Hold   Setup from scan_en Hold from scan_en
========== ====== ======= ====== ================== =================
tlb_bank   SS     +20.07  +15.75 +8,789.21          +15.75
tlb_bank   FF     +133.07 +2.07  +9,027.80          +6.35
tlb_resp   SS     +21.73  +9.98  +8,850.90          +23.30
tlb_resp   FF     +107.79 +1.67  +9,042.08          +9.34
tlb_top    SS     +44.11  +7.09  +8,321.37          +25.65
tlb_top    FF     +214.71 +1.67  +8,722.31          +7.59
========== ====== ======= ====== ================== =================

The endpoints from ``scan_en`` are 2,670 (bank), 3,954 (response) and 25,893 for setup and 25,815 for
hold (top, flat with the partitions' netlists), the clock gates' test enables among them. No hold
repair of these paths was needed.

Release runs
------------

``signoff run signoff/LEVEL.toml --release``, last lines::

    SIGNOFF PASS tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tlb_resp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tlb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Bounds of release 1.3's job
---------------------------

Release 1.3.1 missed two, and release 1.3.2 leaves both as they were, since the bank's and the top's
layouts are unchanged: the whole design's register clock arrival spans 82.9 ps at SS (against 35)
and 70.4 ps at FF (against 25), from the spare flop ``spare_g010_flop`` alone, and the top's cell
area less its spares is 7,647.8 um2, 1.0 um2 over the 7,646.8 allowed. No bound that release 1.3.1
met is missed: the response's setup (+24.1 ps) and hold (+1.7 ps) stay above their bars, its hold
cells, area (3,429.9 um2) and power (11.459 mW) are as in release 1.3.1 within 0.001 mW.

What was not run
----------------

- No power split (``make power-split``) ran on this build; the clock networks' figures in the README
  are sign-off's clock power of this run, equal to release 1.3.1's for the bank and the top.
- The flow reports of the patched response were not written; its figures come from sign-off.
