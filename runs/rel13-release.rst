rel13: release 1.3
==================

Release 1.3 is commit 0ba1e88: run r12's fences, spare flops on the clock trees and the scan chains,
evened-out top tree and ECO aims. At that commit, in a clean clone beside the project's checkout
(``/work/rel13``, so that the sign-off command's ``lock`` check compares the locked limits), with an
empty build folder (a link to an empty folder under ``/var/cache``), ``make signoff SIGNOFF_JOBS=8``
rebuilt every level to GDS, ran the sign-off command whole on each level with ``--record``, then the
project's own checks, their selftests and the hand-off views. ``signoff run signoff/LEVEL.toml
--release`` then ran at every level in the same clone, into its own output folder, as soon as that
level's whole run had ended. All ran on one machine of 15 cores and 47 GB from 04:52 UTC on
2026-12-23, beside the response's metal-only trial and a CI run in other folders until 05:25.

Build
-----

The build took 9 minutes. The SHA-256 sums of its ``6_final.gds`` begin ``4094c7fb87cb`` (bank),
``b7f14639a840`` (response) and ``5405d88878a4`` (top), equal to the GDS of run r12's development
builds (the bank's and the response's of the last build, the top's of its build at the ECO aim of
45 ps), and so are the final DEFs. Global
routing ended without overflow at every level, both routes of each stage, with no allowance.

make signoff
------------

The summary (``build/release/summary.txt``), as written::

    build                       PASS  final reports, setup SS/hold FF: tlb_bank +23.0/+3.1 ps, tlb_resp +17.4/+2.2 ps, tlb_top +42.0/+5.4 ps
    signoff-tlb_bank            PASS  SIGNOFF PASS, setup +20.6 ps at SS, hold +1.5 ps at FF, 28 checks pass
    signoff-tlb_resp            PASS  SIGNOFF PASS, setup +23.7 ps at SS, hold +1.6 ps at FF, 27 checks pass
    signoff-tlb_top             PASS  SIGNOFF PASS, setup +52.0 ps at SS, hold +4.4 ps at FF, 29 checks pass
    flat-timing                 PASS  setup WNS +44.1 ps, hold WNS +1.6 ps, 0 of 4 sessions fail; clk 344.7 to 375.9 ps at SS, clk 201.7 to 222.6 ps at FF
    scan-shift-tlb_bank         PASS  SCAN PASS: 2 of 2 chains, 1334 cycles
    scan-shift-tlb_resp         PASS  SCAN PASS: 3 of 3 chains, 1438 cycles
    scan-shift-tlb_top          PASS  SCAN PASS: 20 of 20 chains, 1526 cycles
    xcheck-gate                 PASS  XCHECK PASS: 261 samples, 10 control outputs known, idle and under one wave
    ir-sum                      PASS  VDD 13.79 mV (1.97%), VSS 16.24 mV (2.32%) against 21.00 mV, the worse partition and the top
    check-buses                 PASS  0 of 95 rows fail
    check-final-tlb_bank        PASS  die 48.168 x 125.010 um, SLVT 6.3%, 0 of 15 rows fail
    check-final-tlb_resp        PASS  die 44.712 x 125.010 um, SLVT 13.5%, 0 of 13 rows fail
    check-final-tlb_top         PASS  die 356.022 x 130.950 um, SLVT 6.0%, 0 of 24 rows fail
    flat-timing-checks          PASS  4 bad inputs caught, 0 missed
    scan-shift-selftest         PASS  SCAN SELFTEST PASS: the broken link of chain 1 was found
    scan-shift-enable-selftest  PASS  SCAN ENABLE SELFTEST PASS: the late scan_en was stopped in the shift bench
    xcheck-gate-selftest        PASS  XCHECK SELFTEST PASS: the cut reset left miss_valid and fill_ready unknown
    xcheck-gate-bank-selftest   PASS  XCHECK SELFTEST PASS: the cut bank reset left rsp_hit unknown
    check-selftest              PASS  17 bad inputs caught, 0 missed
    hold-count                  FAIL  exit 2; hold buffers: tlb_bank 280 (at most 283), tlb_resp 1244 (at most 1213), tlb_top 3297 (at most 3326)
    hold-count-checks           PASS  5 bad inputs caught, 0 missed
    check-spares                PASS  spares: tlb_bank 240 cells (1.70%), tlb_resp 400 cells (1.61%), tlb_top 1500 cells (3.26%)
    check-spares-checks         PASS  16 bad inputs caught, 0 missed
    eco-patch-checks            PASS  14 bad inputs caught, 0 missed
    handoff                     PASS  18 of 18 view checks pass; sources of 3 levels as sign-off read them
    resources: wall 1 h 51 min, peak memory 18.4 GB over the run's processes, 9.0 GB in one (build/release/resources.txt)
    release: FAIL, 1 of 26 fail: hold-count

The one failure is the response's hold cells, 1,244 against the 1,213 allowed (release 1.2: 1,109),
which run r12 traces to the register from which the input budgets count, now 9 ps earlier at FF,
after five settings of the response's port guard and hold margin (``r12-band-and-spare-flops.rst``).
The run's ``--record`` steps wrote the figures of ``runs/signoff.csv``, committed with this record;
against release 1.2's rows every figure of every level changed.

The whole runs' last lines::

    SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_resp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed in each (the clone lies beside the checkout). Flat timing's clock reports (mode
func), register groups, in ps: means at SS 358.1 (top), 367.5 and 366.5 (banks 0 and 1), 360.4 and
360.0 (banks 2 and 3), 353.7 (response), 13.8 ps apart, over the 10 ps of the clock targets; at FF
208.3, 213.7, 212.6, 216.3, 216.0 and 215.8, 8.0 ps apart. With the banks' SRAMs as groups of their
own the reports give 18.6 and 10.1 ps. The whole design's register clock arrival spans 31.2 ps at SS
and 21.0 ps at FF. Build nr of run r12, this layout with the top's one clock resize left out, puts
the register means 6.6 ps apart at SS and 8.8 ps at FF.

The clock network's power (``make power-split``, from the release's sign-off outputs):

=========== ======== ============= ========== ============== =============
Level       Clock    Sequential    Logic      SRAMs, added   Total (mW)
=========== ======== ============= ========== ============== =============
tlb_bank    1.419    0.801         1.013      50.583 + 8.000 61.815
tlb_resp    1.777    5.658         4.031                     11.467
tlb_top     6.478    17.176        12.950     partitions     295.333
                                              258.729
=========== ======== ============= ========== ============== =============

The top's total counts each partition with its own run's power (4 x 61.82 + 11.47 mW).

Metal-only trial (t2)
---------------------

``make eco-trial-patch`` wrote the trial patch again from release 1.3's response (the development
build's ``6_final.odb``, whose DEF and GDS equal the release's): one gate of each of the 32 lanes'
result logic rebuilt from a spare of its master within 20 um. ``make trial-tlb_resp`` applied it:
90 nets touched and routed again, the other 25,572 wired as released, layers changed M1 to M4 and V1
to V3 (``eco compare: PASS``). ``make trial-signoff-tlb_resp``::

    SIGNOFF PASS tlb_resp_trial: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

with ``frozen`` 8 of 8, ``equiv`` 5 of 5 and ``rtl`` 5 of 5; setup +24.1 ps at SS, hold +1.6 ps at
FF, 11.477 mW.

signoff run --release
---------------------

=========== ======= ===== ============= ============================================================
Level       Started Jobs  Wall time     Last line
=========== ======= ===== ============= ============================================================
tlb_bank    05:20   4     28 min        SIGNOFF PASS tlb_bank: 29 passed; not applicable: frozen,
                                        antenna, rebuilt, levels, faults
tlb_resp    05:41   4     41 min        SIGNOFF PASS tlb_resp: 28 passed; not applicable: frozen,
                                        macros, antenna, rebuilt, levels, faults
tlb_top     06:14   6     63 min        SIGNOFF PASS tlb_top: 30 passed; not applicable: frozen,
                                        antenna, rebuilt, faults
=========== ======= ===== ============= ============================================================

The top's run started while its whole run was at its last checks, so that it would end within the
session; the whole run had written the top's figures to ``runs/signoff.csv`` at 06:24,
before the release run's record check. The lock check ran and passed in each run, and the release
bars left nothing open. The wall times are long because the runs shared the machine with the whole
runs, the project's checks and, until 05:25, a CI run and the response's trial.

Against releases 1.2 and 1.1
----------------------------

=============================== ===================== ===================== =====================
Figure                          rel11 (release 1.1)   rel12 (release 1.2)   rel13 (release 1.3)
=============================== ===================== ===================== =====================
Routed standard cells           13,972 / 24,134 /     14,094 / 24,671 /     14,105 / 24,778 /
                                42,771                47,420                45,973
Hold cells                      257 / 1,103 / 3,024   275 / 1,109 / 3,205   280 / 1,244 / 3,297
Top's tree buffers (tree step)  not recorded here     721                   679 (671 clk, 8 pclk)
Cell area (um2)                 2,118.49 / 3,368.88 / 2,132.65 / 3,426.26 / 2,136.39 / 3,435.65 /
                                7,571.1               7,866.78              7,704.58
Cell area less spares (um2)     as above              2,103.26 / 3,377.27 / 2,107.00 / 3,386.66 /
                                                      7,683.07              7,520.87
Setup at SS (ps)                +23.4 / +25.0 / +50.7 +19.7 / +32.0 / +58.4 +20.6 / +23.7 / +52.0
Hold at FF (ps)                 +1.0 / +2.3 / +1.9    +0.3 / +1.4 / +2.7    +1.5 / +1.6 / +4.4
Flat setup, hold (ps)           +39.0, +1.0           +36.7, +1.0           +44.1, +1.6
Clock arrival, whole design     25.1 SS, 20.6 FF      29.8 SS, 17.1 FF      31.2 SS, 21.0 FF
Register means apart            6.8 SS, 4.6 FF        9.1 SS, 5.5 FF        13.8 SS, 8.0 FF
Power (mW)                      61.82 / 11.461 /      61.76 / 11.372 /      61.815 / 11.467 /
                                295.98                296.50                295.33
Clock network power (mW)        not split             1.40 / 1.76 / 6.50    1.42 / 1.78 / 6.48
IR sum, VDD and VSS             1.96%, 2.33%          2.01%, 2.39%          1.97%, 2.32%
Global route overflow           none                  none, no allowance    none, no allowance,
                                                      (band blockage)       no blockage
Bus plan rows (check-buses)     not run               92 of 95              95 of 95
=============================== ===================== ===================== =====================

The figures are bank / response / top. Against release 1.1, release 1.3's top is 0.7% smaller less
its spares, and every figure of the job's list holds but two: the response's hold cells (1,244
against 1,213) and the levels' register means at SS (13.8 ps against 10). The top's tree count is
the tree builder's at the tree step; the evening-out and the ECO round change some of its cells. The
clock network power of release 1.2 is sign-off's, not split by ``make power-split``.
