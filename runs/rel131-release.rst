rel131: release 1.3.1
=====================

Release 1.3.1 is commit 90170bc. It completes the job of release 1.3, whose build at 0ba1e88 (run
rel13) missed two bounds, with run r13's changes: the ECO round's hold recovery in the response, no
clock resize at the top, and the top's own via stacks with two rows of cuts. At that commit, in a
clean clone beside the project's checkout (``/work/rel131``, so that the sign-off command's ``lock``
check compares the locked limits), with an empty build folder (a link to an empty folder under
``/var/cache``), ``make signoff SIGNOFF_JOBS=8`` rebuilt every level to GDS, ran the sign-off command
whole on each level with ``--record``, then the project's own checks, their selftests and the
hand-off views. ``signoff run signoff/LEVEL.toml --release`` then ran at every level in the same
clone, into its own output folder, as soon as that level's whole run had ended. All ran on one
machine of 15 cores and 47 GB from 09:04 UTC on 2026-12-23, beside a CI run (until about 09:25),
one scratch build of the top and the metal-only trial's sign-off (11:36 to 12:30) in other folders.

Build
-----

The build took 9 minutes. The SHA-256 sums of its ``6_final.gds`` begin ``4094c7fb87cb`` (bank,
equal to release 1.3's), ``9f6a5c305868`` (response) and ``74dd3ce1cf99`` (top), equal to the GDS of
run r13's development builds. Global routing ended without overflow at every level, both routes of
each stage, with no allowance.

make signoff
------------

The summary (``build/release/summary.txt``), as written::

    build                       PASS  final reports, setup SS/hold FF: tlb_bank +23.0/+3.1 ps, tlb_resp +17.4/+2.2 ps, tlb_top +43.3/+6.0 ps
    signoff-tlb_bank            PASS  SIGNOFF PASS, setup +20.6 ps at SS, hold +1.5 ps at FF, 28 checks pass
    signoff-tlb_resp            PASS  SIGNOFF PASS, setup +24.5 ps at SS, hold +1.6 ps at FF, 27 checks pass
    signoff-tlb_top             PASS  SIGNOFF PASS, setup +51.5 ps at SS, hold +3.3 ps at FF, 29 checks pass
    flat-timing                 PASS  setup WNS +44.1 ps, hold WNS +1.6 ps, 0 of 4 sessions fail; clk 308.4 to 391.3 ps at SS, clk 181.4 to 251.8 ps at FF
    scan-shift-tlb_bank         PASS  SCAN PASS: 2 of 2 chains, 1334 cycles
    scan-shift-tlb_resp         PASS  SCAN PASS: 3 of 3 chains, 1438 cycles
    scan-shift-tlb_top          PASS  SCAN PASS: 20 of 20 chains, 1526 cycles
    xcheck-gate                 PASS  XCHECK PASS: 261 samples, 10 control outputs known, idle and under one wave
    ir-sum                      PASS  VDD 15.92 mV (2.27%), VSS 17.82 mV (2.55%) against 21.00 mV, the worse partition and the top
    check-buses                 PASS  0 of 95 rows fail
    check-final-tlb_bank        PASS  die 48.168 x 125.010 um, SLVT 6.3%, 0 of 15 rows fail
    check-final-tlb_resp        PASS  die 44.712 x 125.010 um, SLVT 13.5%, 0 of 13 rows fail
    check-final-tlb_top         PASS  die 356.022 x 130.950 um, SLVT 10.0%, 0 of 24 rows fail
    flat-timing-checks          PASS  4 bad inputs caught, 0 missed
    scan-shift-selftest         PASS  SCAN SELFTEST PASS: the broken link of chain 1 was found
    scan-shift-enable-selftest  PASS  SCAN ENABLE SELFTEST PASS: the late scan_en was stopped in the shift bench
    xcheck-gate-selftest        PASS  XCHECK SELFTEST PASS: the cut reset left miss_valid and fill_ready unknown
    xcheck-gate-bank-selftest   PASS  XCHECK SELFTEST PASS: the cut bank reset left rsp_hit unknown
    check-selftest              PASS  17 bad inputs caught, 0 missed
    hold-count                  PASS  hold buffers: tlb_bank 280 (at most 283), tlb_resp 1163 (at most 1213), tlb_top 2451 (at most 3326)
    hold-count-checks           PASS  5 bad inputs caught, 0 missed
    check-spares                PASS  spares: tlb_bank 240 cells (1.70%), tlb_resp 400 cells (1.62%), tlb_top 1500 cells (3.23%)
    check-spares-checks         PASS  16 bad inputs caught, 0 missed
    eco-patch-checks            PASS  14 bad inputs caught, 0 missed
    handoff                     PASS  18 of 18 view checks pass; sources of 3 levels as sign-off read them
    resources: wall 1 h 41 min, peak memory 16.9 GB over the run's processes, 8.9 GB in one (build/release/resources.txt)
    release: PASS, 26 of 26 pass

Every step passes. The run's ``--record`` steps wrote the figures of ``runs/signoff.csv``, committed
with this record: the bank's are release 1.3's; the response's and the top's changed.

The whole runs' last lines::

    SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_resp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed in each. Flat timing's clock reports (mode func), register groups, in ps: means
at SS 324.6 (top), 318.2 and 318.2 (banks 0 and 1), 325.3 and 325.1 (banks 2 and 3), 321.5
(response), 7.1 ps apart; at FF 192.0, 187.5, 187.4, 192.8, 192.6 and 192.8, 5.4 ps apart. With the
banks' SRAMs as groups of their own the reports give 11.9 and 7.5 ps.

Two bounds of the job are missed
--------------------------------

- The whole design's register clock arrival spans 308.4 to 391.3 ps at SS (82.9 ps against 35) and
  181.4 to 251.8 ps at FF (70.4 ps against 25). One register makes the difference: the spare flop
  ``spare_g010_flop``, in channel 4's south end (x 303.9, y 5.7 um), at 391.3 ps at SS and 251.8 ps
  at FF. No ungated register lies within 10 um of it, so it stayed a sink of the tree builder, which
  gave it a leaf of its own, ``clkbuf_leaf_46_clk`` at (303.5, 16.5) um, fed from a branch buffer in
  the east strip at (353.2, 36.5) um. Without it the top's registers reach 331.8 ps at SS and 200.6
  ps at FF (timed alone with sign-off's parasitics), and the whole design spans 23.4 and 19.2 ps. A
  scratch build with ``SPARE_LEAF_REACH`` at 25 um left 93 spare flops as sinks and put two of them
  at 410.5 and 397.7 ps at SS (the flow's extraction), so a wider reach is no cure (run r13).
- The top's cell area less its spares is 7,647.8 um2 (7,831.52 less 183.71), 1.0 um2 over the
  7,646.8 allowed. Release 1.3's was 7,520.9; the top's placement changed with the grid, and its
  ECO round, at the same 45 ps aim, ended at +51.5 ps in sign-off. Its hold cells fell from 3,297 to
  2,451. No other aim was tried on this layout.

The clock network's power (``make power-split``, from the release's sign-off outputs):

=========== ======== ============= ========== ============== =============
Level       Clock    Sequential    Logic      SRAMs, added   Total (mW)
=========== ======== ============= ========== ============== =============
tlb_bank    1.419    0.801         1.013      50.583 + 8.000 61.815
tlb_resp    1.777    5.659         4.022                     11.458
tlb_top     6.158    16.806        14.103     partitions     295.788
                                              258.720
=========== ======== ============= ========== ============== =============

The top's total counts each partition with its own run's power (4 x 61.82 + 11.46 mW).

Metal-only trial (t3)
---------------------

``make eco-trial-patch`` on release 1.3.1's response (the development build's ``6_final.odb``, whose
GDS equals the release's) wrote the same 32 spare uses and connections as the committed patch; four
comment lines differed by 0.1 ps of slack, and the committed patch was kept. ``make trial-tlb_resp``
applied it: 90 nets touched and routed again, the other 25,491 wired as released, layers changed M1
to M4 and V1 to V3 (``eco compare: PASS``). ``make trial-signoff-tlb_resp SIGNOFF_JOBS=4``::

    SIGNOFF PASS tlb_resp_trial: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

with ``frozen`` 8 of 8, ``equiv`` 5 of 5 and ``rtl`` 5 of 5; setup +23.9 ps at SS, hold +1.6 ps at
FF, 11.468 mW.

signoff run --release
---------------------

=========== ======= ===== ============= ============================================================
Level       Started Jobs  Wall time     Last line
=========== ======= ===== ============= ============================================================
tlb_bank    09:29   4     32 min        SIGNOFF PASS tlb_bank: 29 passed; not applicable: frozen,
                                        antenna, rebuilt, levels, faults
tlb_resp    09:48   4     35 min        SIGNOFF PASS tlb_resp: 28 passed; not applicable: frozen,
                                        macros, antenna, rebuilt, levels, faults
tlb_top     11:36   8     44 min        SIGNOFF PASS tlb_top: 30 passed; not applicable: frozen,
                                        antenna, rebuilt, faults
=========== ======= ===== ============= ============================================================

The lock check ran and passed in each run, and the release bars left nothing open.

Against releases 1.3, 1.2 and 1.1
---------------------------------

=============================== =================== =================== =================== ===================
Figure                          rel11 (1.1)         rel12 (1.2)         rel13 (1.3)         rel131 (1.3.1)
=============================== =================== =================== =================== ===================
Routed standard cells           13,972 / 24,134 /   14,094 / 24,671 /   14,105 / 24,778 /   14,105 / 24,697 /
                                42,771              47,420              45,973              46,474
Hold cells                      257 / 1,103 / 3,024 275 / 1,109 / 3,205 280 / 1,244 / 3,297 280 / 1,163 / 2,451
Top's tree buffers (tree step)  not recorded here   721                 679                 652
Cell area (um2)                 2,118.49 /          2,132.65 /          2,136.39 /          2,136.4 /
                                3,368.88 / 7,571.1  3,426.26 / 7,866.78 3,435.65 / 7,704.58 3,429.9 / 7,831.52
Cell area less spares (um2)     as above            2,103.26 /          2,107.00 /          2,107.0 /
                                                    3,377.27 / 7,683.07 3,386.66 / 7,520.87 3,380.9 / 7,647.8
Setup at SS (ps)                +23.4/+25.0/+50.7   +19.7/+32.0/+58.4   +20.6/+23.7/+52.0   +20.6/+24.5/+51.5
Hold at FF (ps)                 +1.0/+2.3/+1.9      +0.3/+1.4/+2.7      +1.5/+1.6/+4.4      +1.5/+1.6/+3.3
Flat setup, hold (ps)           +39.0, +1.0         +36.7, +1.0         +44.1, +1.6         +44.1, +1.6
Clock arrival, whole design     25.1 SS, 20.6 FF    29.8 SS, 17.1 FF    31.2 SS, 21.0 FF    82.9 SS, 70.4 FF
                                                                                            (one spare flop;
                                                                                            23.4, 19.2 without)
Register means apart            6.8 SS, 4.6 FF      9.1 SS, 5.5 FF      13.8 SS, 8.0 FF     7.1 SS, 5.4 FF
Power (mW)                      61.82 / 11.461 /    61.76 / 11.372 /    61.815 / 11.467 /   61.815 / 11.458 /
                                295.98              296.50              295.33              295.79
Clock network power (mW)        not split           1.40 / 1.76 / 6.50  1.42 / 1.78 / 6.48  1.42 / 1.78 / 6.16
Top's IR drop, VDD and VSS      not recorded here   not recorded here   1.30%, 1.61%        1.60%, 1.84%
IR sum, VDD and VSS             1.96%, 2.33%        2.01%, 2.39%        1.97%, 2.32%        2.27%, 2.55%
SLVT share of cells             not recorded here   not recorded here   6.3 / 13.5 / 6.0%   6.3 / 13.5 / 10.0%
Global route overflow           none                none, no allowance  none, no allowance  none, no allowance
                                                    (band blockage)     (one other build:   (none in two other
                                                                        1 track)            builds)
Bus plan rows (check-buses)     not run             92 of 95            95 of 95            95 of 95
=============================== =================== =================== =================== ===================

The figures are bank / response / top. Against release 1.3, release 1.3.1 passes every step of
``make signoff`` and meets the register means and the hold cells, and it misses the whole design's
clock arrival (one spare flop) and the top's area less spares (by 1.0 um2). The top's IR drop rose
with the grid's two-row stacks: run r13's ``--only ir`` run of the same layout had read 1.02% on
VDD and 1.84% on VSS, and the release's whole run reads 1.60% and 1.84%; why the VDD figures differ
was not traced. Both rails and the sum stay within their limits. The top's tree count is the tree builder's at the tree step.
