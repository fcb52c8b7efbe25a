rel1: release 1.0
=================

Release 1.0 is commit 416016c. At that commit, in a clean clone with an empty build folder (a link
to an empty folder under ``/var/cache``), ``make signoff SIGNOFF_JOBS=8`` rebuilt every level to GDS,
ran the sign-off command whole on each level with ``--record``, then the project's own checks, their
selftests and the hand-off views. A second clean clone of the same commit, whose ``build`` names the
same build folder, ran ``signoff run signoff/LEVEL.toml --release`` at every level into its own
output folder, against the committed ``runs/signoff.csv``. The two clones ran side by side on one
machine of 15 cores and 47 GB, from 00:40 to 03:16 UTC on 2026-12-22.

Build
-----

The build took 6 minutes and gave the closure runs' layouts: the partitions of run r7 and the top of
run r8. Every figure that ``runs/signoff.csv`` holds for them, from wire length and cell area to
slack in fs, came out equal, and the ``--record`` runs left that file unchanged (``git status`` in
the clone was clean after them). The SHA-256 sums of this build's ``6_final.gds`` begin
``c0b3a556`` (bank), ``9f2e42d6`` (response) and ``45dce659`` (top), for later builds to compare.

make signoff
------------

The summary (``build/release/summary.txt``), as written::

    build                       PASS  final reports, setup SS/hold FF: tlb_bank +14.7/+12.4 ps, tlb_resp +8.9/+7.3 ps, tlb_top +31.7/+5.5 ps
    signoff-tlb_bank            PASS  SIGNOFF PASS, setup +14.1 ps at SS, hold +13.4 ps at FF, 28 checks pass
    signoff-tlb_resp            PASS  SIGNOFF PASS, setup +16.8 ps at SS, hold +8.4 ps at FF, 27 checks pass
    signoff-tlb_top             PASS  SIGNOFF PASS, setup +47.5 ps at SS, hold +5.1 ps at FF, 29 checks pass
    flat-timing                 PASS  setup WNS +24.3 ps, hold WNS +5.2 ps, 0 of 4 sessions fail; clk 334.0 to 386.2 ps at SS, clk 187.5 to 223.1 ps at FF
    scan-shift-tlb_bank         PASS  SCAN PASS: 2 of 2 chains, 1322 cycles
    scan-shift-tlb_resp         PASS  SCAN PASS: 3 of 3 chains, 1426 cycles
    scan-shift-tlb_top          PASS  SCAN PASS: 20 of 20 chains, 1506 cycles
    xcheck-gate                 PASS  XCHECK PASS: 261 samples, 10 control outputs known, idle and under one wave
    ir-sum                      PASS  VDD 13.50 mV (1.93%), VSS 15.85 mV (2.26%) against 21.00 mV, the worse partition and the top
    check-buses                 PASS  0 of 95 rows fail
    check-final-tlb_bank        PASS  die 48.168 x 125.010 um, SLVT 1.9%, 0 of 15 rows fail
    check-final-tlb_resp        PASS  die 44.712 x 125.010 um, SLVT 10.4%, 0 of 13 rows fail
    check-final-tlb_top         PASS  die 356.022 x 130.950 um, SLVT 1.5%, 0 of 24 rows fail
    flat-timing-checks          PASS  4 bad inputs caught, 0 missed
    scan-shift-selftest         PASS  SCAN SELFTEST PASS: the broken link of chain 1 was found
    scan-shift-enable-selftest  PASS  SCAN ENABLE SELFTEST PASS: the late scan_en was stopped in the shift bench
    xcheck-gate-selftest        PASS  XCHECK SELFTEST PASS: the cut reset left miss_valid and fill_ready unknown
    xcheck-gate-bank-selftest   PASS  XCHECK SELFTEST PASS: the cut bank reset left rsp_hit unknown
    check-selftest              PASS  17 bad inputs caught, 0 missed
    handoff                     PASS  18 of 18 view checks pass; sources of 3 levels as sign-off read them
    resources: wall 1 h 45 min, peak memory 19.1 GB over the run's processes, 8.8 GB in one (build/release/resources.txt)
    release: PASS, 21 of 21 pass

The build line gives the flow's own final reports, whose extraction reads setup lower than
sign-off's. The steps took, from the run's file times: build 6 min, sign-off of the bank 16 min, of
the response 20 min and of the top 42 min, the checks and selftests 4 min, the hand-off views and
their checks 18 min. The peak memory counts the processes under ``make signoff`` only. From 01:09
the ``--release`` runs below shared the machine with it, so its wall time is longer than a run
alone would take.

The whole runs' last lines::

    SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_resp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

signoff run --release
---------------------

=========== ======= ===== ============= ============================================================
Level       Started Jobs  Wall time     Last line
=========== ======= ===== ============= ============================================================
tlb_bank    01:09   4     27 min        SIGNOFF PASS tlb_bank: 29 passed; not applicable: frozen,
                                        antenna, rebuilt, levels, faults
tlb_resp    01:29   3     48 min        SIGNOFF PASS tlb_resp: 28 passed; not applicable: frozen,
                                        macros, antenna, rebuilt, levels, faults
tlb_top     01:46   4     90 min        SIGNOFF PASS tlb_top: 30 passed; not applicable: frozen,
                                        antenna, rebuilt, faults
=========== ======= ===== ============= ============================================================

The release runs add the record check, which compares the run's main figures with
``runs/signoff.csv`` within 2%; every figure equals the committed one. Nothing stood in
``signoff/pending``. The partitions' release runs started while the top's whole run went on. For its
levels check the top's release run read the bank's release report and the response's whole run of
``make signoff``, both PASS. Each release run gave the whole run's figures again (setup, hold, power,
bench, area and wire length) and its record check passed every item: 18 at the bank, 19 at the
response and 20 at the top.

Hand-off
--------

``make handoff`` wrote the views of every level from the final databases and sign-off's
parasitics. Each SDC counts its budgets from the register that the hand-off logs name:

::

    handoff sdc tlb_bank: clk counts from b1_valid$_SDFF_PP0_/CLK, SS -1.10 ps, FF +0.97 ps from the mean of 317 candidates' registers
    handoff sdc tlb_resp: clk counts from rsp_paddr[967]$_SDFF_PP0_/CLK, SS -0.00 ps, FF -0.00 ps from the mean of 2159 candidates' registers
    handoff sdc tlb_top: clk counts from u_frontend.g_slot[3].u_slot.out_valid$_DFF_P_/CLK, SS -3.47 ps, FF -0.75 ps from the mean of 117 candidates' registers
    handoff sdc tlb_top: pclk counts from u_config.hold_wdata[17]$_DFFE_PP_/CLK, SS -0.03 ps, FF +0.04 ps from the mean of 81 candidates' registers

``make handoff-check`` times each level's netlist, SDC and SPEF alone:

=========== ======= ======================== ======================== ===========================
Level       Mode    Setup at SS (ps)         Hold at FF (ps)          Hold at SS (ps)
=========== ======= ======================== ======================== ===========================
tlb_bank    func    +15.1 (sign-off +14.1)   +13.4 (sign-off +13.4)   +20.5 (sign-off +21.6)
tlb_bank    shift   +9,126.1 (+9,125.1)      +14.5 (sign-off +13.4)   +20.5 (sign-off +21.6)
tlb_resp    func    +16.8 (sign-off +16.8)   +8.4 (sign-off +8.4)     +17.8 (sign-off +17.8)
tlb_resp    shift   +96.3 (sign-off +96.3)   +9.1 (sign-off +8.4)     +28.4 (sign-off +17.8)
tlb_top     func    +47.5 (sign-off +47.5)   +5.2 (sign-off +5.1)     +11.8 (sign-off +11.7)
tlb_top     shift   +57.8 (sign-off +57.8)   +5.2 (sign-off +5.1)     +11.8 (sign-off +11.7)
=========== ======= ======================== ======================== ===========================

The bank's budgets count from a register 1.10 ps before the mean at SS, hence its 1.0 ps more setup.
In shift mode the kit's Liberty, which the hand-off check reads, gives no rising ``clk`` edge at the
registers behind clock gates, so they are not timed there; the response's worst hold path in
sign-off's shift run at SS ends at one (``fill_perm[3]`` to ``u_fill.perm_q[3]``, behind
``u_fill.u_gate_fill.u_icg``), which is why its hand-off figure is higher. The integration notes
say so.
