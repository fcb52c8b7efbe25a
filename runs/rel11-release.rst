rel11: release 1.1
==================

Release 1.1 is commit bbd6f69: run r9's hold repair and clock trees, and run r10's two tree-buffer
sizes at the top. At that commit, in a clean clone with an empty build folder (a link to an empty
folder under ``/var/cache``), ``make signoff SIGNOFF_JOBS=8`` rebuilt every level to GDS, ran the
sign-off command whole on each level with ``--record``, then the project's own checks, their
selftests and the hand-off views. A second clean clone of the same commit, whose ``build`` names the
same build folder, ran ``signoff run signoff/LEVEL.toml --release`` at every level into its own
output folder, against the committed ``runs/signoff.csv``. The two clones ran side by side on one
machine of 15 cores and 47 GB, from 16:55 UTC on 2026-12-22.

An earlier start of the same procedure on commit 9275915 (run r9's layouts) was stopped at 15:54,
after its bank's ``--release`` run had passed and during its response's whole run, once run r10's
change had been found; nothing of it is used here.

Build
-----

The build took 3 minutes. The partitions' layouts are run r9's and the top's run r10's: the SHA-256
sums of this build's ``6_final.gds`` begin ``2b8ae9bd`` (bank), ``9027a3b6`` (response) and
``5947e512`` (top), as in those runs' builds. Every figure that ``runs/signoff.csv`` holds came out
equal, and the ``--record`` runs left that file unchanged (``git status`` in the clone was clean
after them).

make signoff
------------

The summary (``build/release/summary.txt``), as written::

    build                       PASS  final reports, setup SS/hold FF: tlb_bank +24.6/+1.5 ps, tlb_resp +13.3/+2.9 ps, tlb_top +41.2/+5.9 ps
    signoff-tlb_bank            PASS  SIGNOFF PASS, setup +23.4 ps at SS, hold +1.0 ps at FF, 28 checks pass
    signoff-tlb_resp            PASS  SIGNOFF PASS, setup +25.0 ps at SS, hold +2.3 ps at FF, 27 checks pass
    signoff-tlb_top             PASS  SIGNOFF PASS, setup +50.7 ps at SS, hold +1.9 ps at FF, 29 checks pass
    flat-timing                 PASS  setup WNS +39.0 ps, hold WNS +1.0 ps, 0 of 4 sessions fail; clk 322.4 to 347.5 ps at SS, clk 189.6 to 210.1 ps at FF
    scan-shift-tlb_bank         PASS  SCAN PASS: 2 of 2 chains, 1322 cycles
    scan-shift-tlb_resp         PASS  SCAN PASS: 3 of 3 chains, 1426 cycles
    scan-shift-tlb_top          PASS  SCAN PASS: 20 of 20 chains, 1506 cycles
    xcheck-gate                 PASS  XCHECK PASS: 261 samples, 10 control outputs known, idle and under one wave
    ir-sum                      PASS  VDD 13.70 mV (1.96%), VSS 16.33 mV (2.33%) against 21.00 mV, the worse partition and the top
    check-buses                 PASS  0 of 95 rows fail
    check-final-tlb_bank        PASS  die 48.168 x 125.010 um, SLVT 6.0%, 0 of 15 rows fail
    check-final-tlb_resp        PASS  die 44.712 x 125.010 um, SLVT 12.0%, 0 of 13 rows fail
    check-final-tlb_top         PASS  die 356.022 x 130.950 um, SLVT 4.8%, 0 of 24 rows fail
    flat-timing-checks          PASS  4 bad inputs caught, 0 missed
    scan-shift-selftest         PASS  SCAN SELFTEST PASS: the broken link of chain 1 was found
    scan-shift-enable-selftest  PASS  SCAN ENABLE SELFTEST PASS: the late scan_en was stopped in the shift bench
    xcheck-gate-selftest        PASS  XCHECK SELFTEST PASS: the cut reset left miss_valid and fill_ready unknown
    xcheck-gate-bank-selftest   PASS  XCHECK SELFTEST PASS: the cut bank reset left rsp_hit unknown
    check-selftest              PASS  17 bad inputs caught, 0 missed
    hold-count                  PASS  hold buffers: tlb_bank 257 (at most 935), tlb_resp 1103 (at most 1680), tlb_top 3024 (at most 3930)
    hold-count-checks           PASS  5 bad inputs caught, 0 missed
    handoff                     PASS  18 of 18 view checks pass; sources of 3 levels as sign-off read them
    resources: wall 0 h 50 min, peak memory 18.5 GB over the run's processes, 8.9 GB in one (build/release/resources.txt)
    release: PASS, 23 of 23 pass

The build line gives the flow's own final reports, whose extraction reads setup differently from
sign-off's. The steps took, from the run's file times: build 3 min, sign-off of the bank 8.5 min,
of the response 10 min and of the top 20 min, the checks and selftests 2 min, the hand-off views
and their checks 7 min. From 16:59 the ``--release`` runs below shared the machine with it.

The whole runs' last lines::

    SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_resp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing's clock reports (mode func), register groups, in ps: means at SS 334.9 (top), 330.8
(banks 0 and 1), 333.6 and 333.8 (banks 2 and 3), 337.6 (response), 6.8 ps apart; at FF 198.4,
194.9, 198.9 and 199.0, 199.5, 4.6 ps apart. With the banks' SRAMs as groups of their own the
reports give 8.1 and 6.6 ps.

signoff run --release
---------------------

=========== ======= ===== ============= ============================================================
Level       Started Jobs  Wall time     Last line
=========== ======= ===== ============= ============================================================
tlb_bank    16:59   4     15 min        SIGNOFF PASS tlb_bank: 29 passed; not applicable: frozen,
                                        antenna, rebuilt, levels, faults
tlb_resp    16:59   3     24 min        SIGNOFF PASS tlb_resp: 28 passed; not applicable: frozen,
                                        macros, antenna, rebuilt, levels, faults
tlb_top     17:23   4     35 min        SIGNOFF PASS tlb_top: 30 passed; not applicable: frozen,
                                        antenna, rebuilt, faults
=========== ======= ===== ============= ============================================================

The release runs add the record check, which compares the run's main figures with
``runs/signoff.csv`` within 2%; it passed every item, 18 at the bank, 19 at the response and 20 at
the top, and every figure equals the committed one. Nothing stood in ``signoff/pending``. The top's
release run started once both partitions' release runs had ended, and its levels check read their
reports (``release_runs/tlb_bank`` and ``release_runs/tlb_resp``, both PASS). The release runs
ended at 17:58, 62 minutes after the start.

Hand-off
--------

``make handoff`` wrote the views of every level from the final databases and sign-off's
parasitics. Each SDC counts its budgets from the register that the hand-off logs name:

::

    handoff sdc tlb_bank: clk counts from entry_valid[6][8]$_SDFFE_PP0P_/CLK, SS -1.09 ps, FF +1.09 ps from the mean of 317 candidates' registers
    handoff sdc tlb_resp: clk counts from u_queue.state[0][2]$_SDFFE_PP0P_/CLK, SS -0.24 ps, FF +0.25 ps from the mean of 2159 candidates' registers
    handoff sdc tlb_top: clk counts from u_config.u_request_sync.second$_DFF_P_/CLK, SS -0.43 ps, FF +0.07 ps from the mean of 117 candidates' registers
    handoff sdc tlb_top: pclk counts from u_config.prdata[16]$_DFFE_PP_/CLK, SS -0.05 ps, FF +0.01 ps from the mean of 81 candidates' registers

``make handoff-check`` times each level's netlist, SDC and SPEF alone; sign-off's figure of the same
mode and corner beside each:

=========== ======= ======================== ======================== ===========================
Level       Mode    Setup at SS (ps)         Hold at FF (ps)          Hold at SS (ps)
=========== ======= ======================== ======================== ===========================
tlb_bank    func    +24.3 (sign-off +23.4)   +1.0 (sign-off +1.0)     +15.5 (sign-off +15.5)
tlb_bank    shift   +9,135.3 (+9,134.4)      +3.7 (sign-off +1.0)     +15.5 (sign-off +15.5)
tlb_resp    func    +24.8 (sign-off +25.0)   +2.3 (sign-off +2.3)     +9.1 (sign-off +9.8)
tlb_resp    shift   +141.0 (+141.0)          +3.2 (sign-off +2.3)     +17.3 (sign-off +9.8)
tlb_top     func    +50.7 (sign-off +50.7)   +3.2 (sign-off +1.9)     +15.9 (sign-off +13.6)
tlb_top     shift   +112.0 (+112.0)          +7.1 (sign-off +1.9)     +15.9 (sign-off +13.6)
=========== ======= ======================== ======================== ===========================

The bank's budgets count from a register 1.09 ps before the mean at SS, hence its 0.9 ps more
setup. The top's worst hold path at FF in the functional mode is the same in both (``req_vaddr[1397]``
to ``u_frontend.addr[1397]``); the hand-off files give it 1.3 ps more, which was not traced further.
In shift mode the kit's Liberty, which the hand-off check reads, gives no rising ``clk`` edge at the
registers behind clock gates, so they are not timed there, and the hand-off figures of shift mode
read higher than sign-off's; the integration notes say so.
