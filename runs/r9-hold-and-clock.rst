r9: hold buffers and clock trees across corners
===============================================

Release 1.0's layouts carried 18,700 hold buffers, 13% of the 138,811 routed cells. Run r9 sorts
them by the path that each repairs, takes away the causes that the census shows, and builds every
level again. The final build of this run is commit 8878938 (the layouts of 78fb29f; 5c55041 only
drops the response's overflow allowance, and its global route, run again, gave the same GDS, whose
SHA-256 begins ``9027a3b6``). It is not a release: release 1.1 has not been built from a clean clone yet.

Census of release 1.0
---------------------

Commit 416016c was rebuilt in a clean clone (hold cells 1,875, 3,362 and 7,861, as its flow logs
count), its levels' parasitics extracted by ``signoff run --only parasitics``, and
``make hold-census BUILD=...`` of this run's checkout sorted every hold buffer of the final netlists
by the endpoint whose worst hold path runs through it, in flat timing of the functional mode at FF.
The arrivals are the mean clock arrival (halfway between early and late) of the launching and
capturing registers at SS and FF, in ps. "Before" is the endpoint's hold slack less the delay of
the hold cells on its worst path; "after" is its slack in flat timing. "On no worst path": cells
whose endpoint's worst path runs elsewhere.

========  =====================================  =======  =========  =========  ==========  =========  ==========  =============  ============  ============
Level     Class                                  Buffers  Endpoints  Launch SS  Capture SS  Launch FF  Capture FF  Before, worst  Before, mean  After, worst
========  =====================================  =======  =========  =========  ==========  =========  ==========  =============  ============  ============
tlb_bank  scan links                             969      959        345.1      345.7       203.9      204.3       -0.5           11.0          17.2
tlb_bank  into SRAMs                             326      401        345.9      349.9       204.3      205.9       -42.7          8.8           18.4
tlb_bank  top to partition                       274      95         340.9      343.5       197.4      202.6       11.5           93.3          58.7
tlb_bank  partition to partition                 302      89         376.7      346.2       218.1      204.6       54.1           103.8         88.1
tlb_bank  register to register, ungated capture  1        3          342.5      338.8       203.2      199.6       38.3           60.8          52.3
tlb_bank  on no worst path                       3        0          n/a        n/a         n/a        n/a         n/a            n/a           n/a
tlb_bank  all                                    1875
tlb_resp  scan links                             670      659        375.7      376.6       217.4      218.0       -17.6          7.0           8.3
tlb_resp  top inputs                             61       52         n/a        378.2       n/a        217.5       -20.9          -2.6          9.3
tlb_resp  top to partition                       2142     823        340.3      375.3       193.3      217.2       0.6            33.6          44.5
tlb_resp  partition to partition                 447      322        344.7      379.5       202.5      219.5       -6.9           76.6          44.4
tlb_resp  register to register, gated capture    2        2          376.0      380.1       215.1      220.9       52.6           52.6          62.6
tlb_resp  register to register, ungated capture  14       14         374.8      375.5       216.4      217.9       10.5           14.1          21.6
tlb_resp  on no worst path                       21       0          n/a        n/a         n/a        n/a         n/a            n/a           n/a
tlb_resp  all                                    3362
tlb_top   scan links                             492      466        344.4      344.9       205.1      205.8       -1.1           6.9           14.3
tlb_top   top inputs                             3638     1628       n/a        340.5       n/a        204.5       -49.9          -17.6         12.9
tlb_top   top outputs                            6        2          344.4      n/a         202.7      n/a         30.0           30.2          77.8
tlb_top   channel stations                       36       31         346.5      347.5       205.0      208.1       13.1           18.2          27.9
tlb_top   register to register, gated capture    3645     2268       344.7      344.5       206.5      206.3       -9.7           4.2           11.8
tlb_top   on no worst path                       49       0          n/a        n/a         n/a        n/a         n/a            n/a           n/a
tlb_top   all                                    7861
========  =====================================  =======  =========  =========  ==========  =========  ==========  =============  ============  ============

"Partition to partition" counts the cells inside a partition on paths that enter it from another
partition (the response's results into the bank's fill broadcast and back); "top to partition"
those on paths from the top's registers or ports. No class of "out of the SRAMs" or "partition to
top" appears: no hold cell sits on such a worst path.

What the table shows:

- Most cells pad paths that met hold before repair. The mean slack before repair is 4 to 11 ps on
  scan links and register paths, and 34 to 104 ps on paths across partition pins, against the 8 ps
  uncertainty that the slack already counts. The partitions repaired to 15 and 10 ps over it, the
  top to 5, and the repair also padded ends that met its margin narrowly (RSZ-9495 in the tools'
  notes). The margins were round figures; section "Hold margins" of the specification now derives
  them: 2 ps in the partitions, 6 ps at the top.
- The partitions pad every path from their inputs as if data came with their own mean clock edge
  (every minimum port delay was 0), while flat timing finds a mean slack of 34 to 104 ps on them
  before padding: 2,589 cells in the response and 576 in each bank. Sign-off holds every minimum port delay at or
  below 0 (the bank's sdc check failed 16 of 20 items with positive minimums), so the budgets keep
  0 where a positive minimum would serve, and negative minimums only where flat timing calls for
  them (the response's L2 TLB ports and east outputs).
- The response's registers arrive 30 to 33 ps after the rest at SS and 13 to 14 ps at FF: 15 ps came
  from the BUFx4 in front of its clock pin (the top's ``CLOCK_DELAYS``), the rest from the top's
  branches of BUFx4, which slow more from FF to SS than BUFx8 and BUFx12. The banks' SRAM paths
  need real padding (-42.7 ps worst) and keep it.
- At the top, 3,638 cells pad the west inputs, whose budgets count from a reference register that
  the tree's and the global routes' estimates put up to 40 ps from where the extracted routes put it:
  repaired on those estimates, hold took 7,700 to 10,100 cells in trials, on the extracted routes
  about 3,000.

Changes
-------

======== ================================================================================
Commit   Change and what it gained
======== ================================================================================
1f7610c  The census (``make hold-census``): every hold cell sorted by the path that it repairs.
c1ef1fd  ``make hold-count``: hold cells in each final netlist against half of release 1.0's,
         with selftests that fail on a count over the limit, a missing netlist, a netlist without
         its module and an unreadable limit (``make hold-count-checks``, in CI and in
         ``make signoff``).
61fc40a  Hold margins as a level setting, from the specification; partitions pad with the HB delay
         cells; the response no longer clocked late.
0c72aa0  Repair pads only the ends that miss the margin (``-hold_missed_only``): the bank took 245
         cells and the response 1,129 in trials. The top repairs hold in the ECO round, on its
         own extraction of the routed top: 2,573 cells in a trial, against 7,700 to 10,100 on the
         estimates.
40a7eb3  Minimum port budgets at most 0, as sign-off holds them.
90bf987  BUFx6f port buffers on the top's inputs that reach a partition pin: the top's setup in
         the flow from +25.3 to +38.6 ps in a trial (it was +22.3 ps at sign-off with BUFx2).
f4934bb  HB cells freed only during hold repair (setup repair had used one as a buffer on the
         worst path, 114 ps of slew); a setup margin on the global routes; an area price in the
         ECO round.
711e825  The response's L2 TLB inputs at 510 ps (the top needs 445 ps, 20 ps of port buffer and
         28 ps of derate between its reference register and the response's registers).
8f96f32  The top's tree of BUFx8 and BUFx12 alone; no overflow allowance at the top.
78fb29f  The top's hold margin 6 ps: its own extraction read hold 3.5 ps above sign-off's, and
         flat timing's reference register lies 2.1 ps earlier.
5c55041  No overflow allowance at the response; its two global routes end without overflow.
======== ================================================================================

fill_ready
----------

The placed top's budget report gave fill_ready 511 ps outside the response against its 480 ps
budget. The report counted the 27 ps setup uncertainty outside the pin, which the partition's SDC
adds to the output delay again. Without it the top needs 445 ps plus 39 ps of port buffer and wire,
484 ps, and the budget is 490 ps (``flow/budgets.tcl`` no longer counts the uncertainty). On this
run's placed top, ``make budgets`` gives fill_ready 445 ps outside, and the L2 TLB inputs 454 ps
against 510.

Clock targets: three attempts
-----------------------------

============================================= ============================= ==================================
Attempt                                       Mean arrivals apart, SS / FF  Outcome
============================================= ============================= ==================================
release 1.0 (BUFx4, 8 and 12; response late)  31.9 / 13 to 14 ps            the response late by one BUFx4
1: response not clocked late (61fc40a)        15 / 8 ps                     BUFx4 branches slow at SS
2: tree of BUFx8 and BUFx12 (8f96f32)         6 / 4 ps in a trial at four   kept; the final build at six
                                              threads; 14.5 / 6.9 ps final  threads misses at SS
3: tree of BUFx12 alone                       not measured                  the final global route
                                                                            overflowed by 2 tracks; dropped
============================================= ============================= ==================================

The trials' figures are from flat timing of their builds, in a build folder of a machine that was
replaced since; only the final build's figures were read again here. The final build's clock report
(``make flat-timing``, mode func), mean arrival of each level's registers and each level's own
spread (skew) in ps:

=========== ============ ========== ============ ==========
Registers   Mean, SS     Skew, SS   Mean, FF     Skew, FF
=========== ============ ========== ============ ==========
tlb_top     336.3        18.4       199.0        17.7
bank 0, 1   331.0        13.6       195.0        9.8
bank 2, 3   341.2, 341.4 13.6       201.8, 201.9 9.8
tlb_resp    326.9        14.7       195.4        8.2
=========== ============ ========== ============ ==========

The whole design's register arrivals span 29.6 ps at SS and 20.6 ps at FF (targets 35 and 25):
met. The levels' means lie within 6.9 ps at FF (met) and 14.5 ps at SS (target 10: missed by 4.5
ps). The cause is in the top's tree: it reaches banks 2 and 3 10 ps after banks 0 and 1 at SS
(7 ps at FF), and the response 4 ps before banks 0 and 1. The tree builder balances to within its
20 ps skew target, and the trial at four threads and the final build at six placed the banks'
branches differently.

A fourth attempt, trial t1, put a BUFx4 ahead of the clock pins of the response and banks 0 and 1
(``tlb_top.CLOCK_DELAYS`` on the command line, the final build's partitions, the top built again to
GDS, its parasitics by ``signoff run --only parasitics`` and ``make flat-timing``), expecting the 15
ps at SS and 10 at FF that release 1.0's response had from it. The cell added 26 ps at SS and 15
ps at FF in front of a partition's pin, and the tree, built again, moved too:

=========== ============ ============
Registers   Mean, SS     Mean, FF
=========== ============ ============
tlb_top     336.9        199.4
bank 0, 1   357.0, 357.3 209.7, 209.9
bank 2, 3   340.0        201.6, 201.5
tlb_resp    356.8        209.8
=========== ============ ============

The means lay 20.4 ps apart at SS and 10.5 at FF, and the whole design's arrivals over 36.7 ps at
SS (limit 35) and 24.0 ps at FF; flat timing passed (setup +39.0, hold +1.0 ps), with 3,048 hold
cells at the top. It was dropped. A step of about 10 ps at SS is below the delay of any buffer in
front of a pin.

A fifth attempt, trial t2, built every level again with the tree's skew target at 8 ps in place of
20 (``clock_tree_synthesis -max_skew 8``, a local edit of ``flow/cts.tcl`` in a scratch clone, not
committed). Every GDS came out equal to the final build's, and so did the clock report: the tree
builder keeps 47 ps of its target back for legalizing and routing, and reports that this takes up
the whole 8 ps limit (CTS-0911; it names about 57 ps as a limit that leaves room), so a target
below that changes nothing. The means have to be balanced inside the top's tree by other means,
such as the banks' branches built alike; that was not tried in this run (run r10 does it,
``r10-clock-branches.rst``).

Before and after
----------------

Sign-off's figures of the whole runs of 8878938's layouts (``--record``, ``runs/signoff.csv``),
``make power-split``, ``make ir-sum``, ``make flat-timing`` and the flow logs, against release 1.0
(run rel1). Power is sign-off's, on the same workload; the clock network is the tree's buffers and
clock gates.

=============================== ==================== ==================== ====================
Figure                          tlb_bank (each)      tlb_resp             tlb_top
=============================== ==================== ==================== ====================
hold cells                      1,875 → 257          3,362 → 1,103        7,861 → 3,023
routed cells                    15,607 → 13,972      26,192 → 24,134      50,191 → 42,770
cell area (um2)                 2,249.78 → 2,118.49  3,534.47 → 3,368.88  7,836.87 → 7,571.15
setup at SS (ps)                +14.1 → +23.4        +16.8 → +25.0        +47.5 → +45.4
hold at FF (ps)                 +13.4 → +1.0         +8.4 → +2.3          +5.1 → +1.8
power (mW)                      61.88 → 61.82        12.105 → 11.461      296.568 → 295.98
clock network (mW)              1.443 → 1.441        1.781 → 1.886        5.319 → 5.557
IR drop VDD / VSS               0.67/0.71% → same    0.19/0.18% →         1.26/1.56% →
                                                     0.19/0.17%           1.29/1.62%
overflow after global route     none → none          none → none (no      10 tracks (allowance
                                                     allowance)           10) → none (no allowance)
=============================== ==================== ==================== ====================

Across the levels: 138,811 → 122,792 routed cells; flat timing setup +24.3 → +39.0 ps, hold
+5.2 → +1.0 ps (all four sessions pass, both modes); register arrivals 52.2 → 29.6 ps at SS and
35.7 → 20.6 ps at FF; the IR sum 1.93/2.26% → 1.96/2.33% (VDD/VSS, limit 3%). The top's setup
(+45.4 ps) stays over its 40 ps target, though under release 1.0's +47.5 ps, which the ECO round of
run r8 had reached; the top's power is within release 1.0's figure, and the response's and top's
clock networks take 0.11 and 0.24 mW more, since their trees no longer use BUFx4.

The whole sign-off runs' last lines::

    SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_resp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make handoff`` on the same build wrote every level's views and passed its 18 read-back checks
(the top's hand-off timing: setup +48.4 ps at SS, hold +3.2 ps at FF, mode func); the integration notes still give
release 1.0's hand-off figures.

On the same build: ``make flat-timing`` (0 of 4 sessions fail), ``make scan-shift-tlb_bank``,
``-tlb_resp`` and ``-tlb_top`` (2, 3 and 20 chains shift), ``make xcheck-gate`` (10 control outputs
known), ``make ir-sum``, ``make check-buses`` and ``make check-final-LEVEL`` at every level pass, and
``make hold-count`` passes at every level (257, 1,103 and 3,023 against 935, 1,680 and 3,930).

A clean clone of 5f026a1 (the same flow, constraints and RTL as 8878938) rebuilt every level to
GDS in an empty build folder; the SHA-256 sums of the three ``6_final.gds`` equal the final build's
(``2b8ae9bd``, ``9027a3b6`` and ``c36af2d2`` for bank, response and top). No sign-off ran on that
clone.

The census of the final build (``make hold-census``):

========  ===================================  =======  =========  =========  ==========  =========  ==========  =============  ============  ============
Level     Class                                Buffers  Endpoints  Launch SS  Capture SS  Launch FF  Capture FF  Before, worst  Before, mean  After, worst
========  ===================================  =======  =========  =========  ==========  =========  ==========  =============  ============  ============
tlb_bank  scan links                           15       15         334.3      337.6       197.1      200.0       -6.5           1.1           3.3
tlb_bank  into SRAMs                           50       34         336.3      338.5       198.5      197.5       -3.3           0.0           28.8
tlb_bank  top to partition                     88       88         335.8      335.1       199.3      197.3       15.8           109.4         49.5
tlb_bank  partition to partition               104      89         332.3      336.1       198.9      198.5       31.7           87.4          65.8
tlb_bank  all                                  257
tlb_resp  scan links                           50       50         327.7      327.0       194.8      196.0       -7.6           3.1           13.5
tlb_resp  top inputs                           102      73         n/a        328.7       n/a        193.7       -25.4          10.6          22.8
tlb_resp  top to partition                     834      816        337.9      327.6       196.9      195.1       32.0           67.0          64.1
tlb_resp  partition to partition               117      142        334.2      330.1       196.0      197.0       42.1           106.6         62.3
tlb_resp  all                                  1103
tlb_top   scan links                           27       26         336.1      337.8       198.7      200.2       -6.9           2.5           11.2
tlb_top   top inputs                           1253     1188       n/a        327.4       n/a        195.1       -43.0          -17.6         3.6
tlb_top   register to register, gated capture  1309     1309       336.5      336.8       199.9      200.3       -4.3           0.5           8.3
tlb_top   on no worst path                     435      0          n/a        n/a         n/a        n/a         n/a            n/a           n/a
tlb_top   all                                  3023
========  ===================================  =======  =========  =========  ==========  =========  ==========  =============  ============  ============

Left as found: the response still puts 834 cells on paths from the top whose flat slack before
padding is 32 ps at worst. They pad to its own budgets, whose minimums sign-off holds at 0 or
below; the banks' 88 such cells likewise. A smaller share of the top's 3,023 (435) lies on no worst
path after the ECO round.
