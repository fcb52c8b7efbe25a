rel12: release 1.2
==================

Release 1.2 is commit 6402b69: run r11's spare cells, hold guards, band blockage, clock resizes and
ECO targets. At that commit, in a clean clone with an empty build folder (a link to an empty folder
under ``/var/cache``), ``make signoff SIGNOFF_JOBS=8`` rebuilt every level to GDS, ran the sign-off
command whole on each level with ``--record``, then the project's own checks, their selftests and the
hand-off views. ``signoff run signoff/LEVEL.toml --release`` then ran at every level in the same
clone, into its own output folder, as soon as that level's whole run had ended. All ran on one
machine of 15 cores and 47 GB from 23:41 UTC on 2026-12-22. The clone lies outside the project's
usual folder, so the sign-off command's ``lock`` check had nothing to compare there (N/A);
``signoff lock`` in the project's own checkout passed (19 of 19 locked files equal).

An earlier start on commit d2adb7e was stopped during its build, and a second on 6402b69 during its
bank's sign-off, when a process of the first was still writing into the build folder; the folder was
emptied and the run started again. Nothing of either is used here.

Build
-----

The build took 4 minutes. The SHA-256 sums of its ``6_final.gds`` begin ``52b46d0e6af1`` (bank),
``7b5205fa68f9`` (response) and ``93ea66e83621`` (top), equal to run r11's last build. The ``--record``
runs changed two figures of ``runs/signoff.csv``: the top's cell area from 7,866.6 to 7,866.78 um2
and its wire length from 729,751 to 729,810 um (the committed rows came from an earlier layout of run
r11 and from an ``--only`` run); the file is committed with the release's figures.

make signoff
------------

The summary (``build/release/summary.txt``), as written::

    build                       PASS  final reports, setup SS/hold FF: tlb_bank +19.7/+1.5 ps, tlb_resp +18.4/+2.5 ps, tlb_top +55.5/+5.2 ps
    signoff-tlb_bank            PASS  SIGNOFF PASS, setup +19.7 ps at SS, hold +0.3 ps at FF, 27 checks pass
    signoff-tlb_resp            PASS  SIGNOFF PASS, setup +32.0 ps at SS, hold +1.4 ps at FF, 26 checks pass
    signoff-tlb_top             PASS  SIGNOFF PASS, setup +58.4 ps at SS, hold +2.7 ps at FF, 28 checks pass
    flat-timing                 PASS  setup WNS +36.7 ps, hold WNS +1.0 ps, 0 of 4 sessions fail; clk 340.2 to 370.0 ps at SS, clk 202.2 to 219.3 ps at FF
    scan-shift-tlb_bank         FAIL  no line matching '^(SCAN (PASS|FAIL):.*)$' in the log
    scan-shift-tlb_resp         FAIL  no line matching '^(SCAN (PASS|FAIL):.*)$' in the log
    scan-shift-tlb_top          FAIL  no line matching '^(SCAN (PASS|FAIL):.*)$' in the log
    xcheck-gate                 PASS  XCHECK PASS: 261 samples, 10 control outputs known, idle and under one wave
    ir-sum                      PASS  VDD 14.08 mV (2.01%), VSS 16.76 mV (2.39%) against 21.00 mV, the worse partition and the top
    check-buses                 FAIL  exit 2; 3 of 95 rows fail: lookup, port 3: far end; lane side-band: far end; configuration: far end
    check-final-tlb_bank        FAIL  exit 2; die 48.168 x 125.010 um, SLVT 5.6%, 1 of 15 rows fail: scan flops off scan_en
    check-final-tlb_resp        FAIL  exit 2; die 44.712 x 125.010 um, SLVT 12.6%, 1 of 13 rows fail: scan flops off scan_en
    check-final-tlb_top         FAIL  exit 2; die 356.022 x 130.950 um, SLVT 1.4%, 1 of 24 rows fail: scan flops off scan_en
    flat-timing-checks          PASS  4 bad inputs caught, 0 missed
    scan-shift-selftest         FAIL  no line matching '^(SCAN SELFTEST (PASS|FAIL).*)$' in the log
    scan-shift-enable-selftest  FAIL  no line matching '^(SCAN ENABLE SELFTEST (PASS|FAIL).*)$' in the log
    xcheck-gate-selftest        PASS  XCHECK SELFTEST PASS: the cut reset left miss_valid and fill_ready unknown
    xcheck-gate-bank-selftest   PASS  XCHECK SELFTEST PASS: the cut bank reset left rsp_hit unknown
    check-selftest              FAIL  exit 2; 16 bad inputs caught, 1 missed
    hold-count                  PASS  hold buffers: tlb_bank 275 (at most 283), tlb_resp 1109 (at most 1213), tlb_top 3205 (at most 3326)
    hold-count-checks           PASS  5 bad inputs caught, 0 missed
    check-spares                PASS  spares: tlb_bank 240 cells (1.70%), tlb_resp 400 cells (1.62%), tlb_top 1500 cells (3.16%)
    check-spares-checks         PASS  10 bad inputs caught, 0 missed
    eco-patch-checks            PASS  8 bad inputs caught, 0 missed
    scan-shift-without-spares   PASS  scan-shift-without-spares: 0 of 3 levels failed
    handoff                     PASS  18 of 18 view checks pass; sources of 3 levels as sign-off read them
    resources: wall 0 h 57 min, peak memory 17.7 GB over the run's processes, 8.9 GB in one (build/release/resources.txt)
    release: FAIL, 10 of 27 fail: scan-shift-tlb_bank scan-shift-tlb_resp scan-shift-tlb_top check-buses check-final-tlb_bank check-final-tlb_resp check-final-tlb_top scan-shift-selftest scan-shift-enable-selftest check-selftest

The ten failures have three causes, none of them in sign-off:

- The scan shift bench (``scan-shift-LEVEL``) and its two selftests stop in ``tb/scan_chains.py``,
  which counts every scan flop of a netlist against the chain report (``holds 2386 flops,
  build/tlb_bank/6_final.v has 2410``): the spare flops are scan flops that no chain holds, by the
  spare plan. The bench is locked, so the item is pending. ``scan-shift-without-spares`` stands in:
  copies of the netlists without the spare flops, whose pins reach only their tie nets, shift
  through all 20 chains (``SCAN PASS: 20 of 20 chains, 1506 cycles``).
- ``check-final-LEVEL`` counted the spare flops as scan flops off ``scan_en``. The check now keeps them
  apart (commit 32eb9f3, which changes no flow file); run on this release's build folder it passes at
  every level (``check_floorplan tlb_bank: PASS``, ``tlb_resp: PASS``, ``tlb_top: PASS``; SLVT 5.6%,
  12.6%, 1.4%).
- ``check-buses`` finds the far ends of three buses partly outside their planned regions: lookup port
  3 (2 cells in channel 4, 1 in channel 3), the lane side-band (2 of 784 in channel 1) and the
  configuration bus (85 of 256 in channel 4). The band blockage of run r11, which ended the top's
  global route overflow, pushed them out of the north band. ``check-selftest`` misses its far-end case
  for the same reason, since its good input is this top. Not mended in this release.

The whole runs' last lines::

    SIGNOFF PASS tlb_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_resp: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Flat timing's clock reports (mode func), register groups, in ps: means at SS 353.4 (top), 357.7 and
358.6 (banks 0 and 1), 362.2 and 362.5 (banks 2 and 3), 359.5 (response), 9.1 ps apart; at FF 209.3,
214.0, 214.8, 212.8, 213.1 and 212.8, 5.5 ps apart. With the banks' SRAMs as groups of their own the
reports give 13.8 and 7.5 ps.

signoff run --release
---------------------

=========== ======= ===== ============= ============================================================
Level       Started Jobs  Wall time     Last line
=========== ======= ===== ============= ============================================================
tlb_bank    23:55   4     15 min        SIGNOFF PASS tlb_bank: 28 passed; not applicable: lock,
                                        frozen, antenna, rebuilt, levels, faults
tlb_resp    00:05   4     17 min        SIGNOFF PASS tlb_resp: 27 passed; not applicable: lock,
                                        frozen, macros, antenna, rebuilt, levels, faults
tlb_top     00:29   8     26 min        SIGNOFF PASS tlb_top: 29 passed; not applicable: lock,
                                        frozen, antenna, rebuilt, faults
=========== ======= ===== ============= ============================================================

Each ``--release`` run read the committed ``runs/signoff.csv`` as the whole runs had left it in the
clone, and the release bars left nothing open.

Against release 1.1
-------------------

=============================== ===================== =====================================
Figure                          rel11                 rel12
=============================== ===================== =====================================
Routed cells                    13,972 / 24,134 /     14,094 / 24,671 / 47,420 (2,860 spares
                                42,771                in all, 4 x 240 + 400 + 1,500)
Hold cells                      257 / 1,103 / 3,024   275 / 1,109 / 3,205
Cell area (um2)                 2,118.49 / 3,368.88 / 2,132.65 / 3,426.26 / 7,866.78; less the
                                7,571.1               spares 2,103.26 / 3,377.27 / 7,683.07
Setup at SS (ps)                +23.4 / +25.0 / +50.7 +19.7 / +32.0 / +58.4
Hold at FF (ps)                 +1.0 / +2.3 / +1.9    +0.3 / +1.4 / +2.7
Flat setup, hold (ps)           +39.0, +1.0           +36.7, +1.0
Clock arrival, whole design     25.1 SS, 20.6 FF      29.8 SS, 17.1 FF
Register means apart            6.8 SS, 4.6 FF        9.1 SS, 5.5 FF
Power (mW)                      61.82 / 11.461 /      61.76 / 11.372 / 296.50
                                295.98
IR sum, VDD and VSS             1.96%, 2.33%          2.01%, 2.39%
Global route overflow           none                  none, no allowance
=============================== ===================== =====================================

The top's cell area less its spares is 1.5% over release 1.1's, against the 1% allowed; every other
figure of the job's list holds. Its cause is in ``r11-spares.rst``.
