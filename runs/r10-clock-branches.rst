r10: the top's clock branches made alike
========================================

Run r9 left the levels' mean clock arrivals 14.5 ps apart at SS against the 10 ps target (met at FF,
6.9 ps). This run finds the cause on the routed top and sizes two of the top's tree buffers in the
ECO round. Only the top changes: the partitions' stages and GDS are r9's (SHA-256 beginning
``2b8ae9bd`` and ``9027a3b6``), and the top's stages up to detailed routing give r9's databases
again (``5_2_route.odb`` equal byte for byte).

Cause
-----

``make clock-whatif`` (``flow/clock_whatif.tcl``) reads the top's routed database before the ECO
round, one corner at a time with the flow's extraction, and gives the clock arrival at each
partition's clock pin, in ps:

========================================== ============ ============ ========== =========================
Top's tree                                 u_bank0, 1   u_bank2, 3   u_resp     Top's own registers, mean
========================================== ============ ============ ========== =========================
as routed, SS                              116.7        126.4        162.0      333.7
east half's first buffer a BUFx12, SS      117.0        121.2        156.8      333.2
and the response's leaf a BUFx4, SS        117.0        121.2        169.5      333.2
as routed, FF                              66.9         73.5         95.8       196.5
east half's first buffer a BUFx12, FF      67.1         71.7         94.0       196.4
and the response's leaf a BUFx4, FF        67.1         71.7         99.1       196.4
========================================== ============ ============ ========== =========================

The tree (traced in the top's final netlist) splits at its root into two halves. The west half's
first buffer, ``clkbuf_1_0__f_clk``, is a ``BUFx12_ASAP7_75t_L`` that drives two buffers, one of
them the leaf of banks 0 and 1; the east half's, ``clkbuf_1_1__f_clk``, is a ``BUFx8_ASAP7_75t_L``
that drives four, among them the leaf of banks 2 and 3 and the branch to the response. The east
half's first stage takes 9 ps longer at SS, so banks 2 and 3 got their clock 9.7 ps after banks 0
and 1. The tree builder balances to within its skew target (20 ps; run r9's trial t2 showed that a
tighter target changes nothing), so it leaves that.

The response's registers are clocked 164.9 ps after its clock pin at SS (r9's flat register mean
less the pin's arrival: 326.9 - 162.0 ps), the banks' 214.3 ps after theirs (331.0 - 116.7 ps). The
response's pin has to be fed 49.4 ps after the banks' for their registers to meet; the tree fed it
45.3 ps after banks 0 and 1's and 35.6 ps after banks 2 and 3's.

Change
------

The ECO round, on the routed top and ahead of its hold repair, gives the east half's first buffer
the west half's ``BUFx12_ASAP7_75t_L``, and the response's own leaf buffer (a ``BUFx12``, driving
only the response's pin) a ``BUFx4_ASAP7_75t_L``. It takes the wires of the two buffers' nets off,
and the router lays them again with the repair's cells. ``tlb_top.CLOCK_RESIZES`` names each by the
pin below it and its number of levels above (``flow/eco.tcl``). The flow log of the round::

    eco: routed, setup 29.5 ps, hold -34.3 ps
    eco: clkbuf_1_1__f_clk, 2 levels above u_bank2/clk, BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L: the pin's arrival 126.4 to 121.2 ps
    eco: clkbuf_leaf_3_clk, 1 levels above u_resp/clk, BUFx12_ASAP7_75t_L to BUFx4_ASAP7_75t_L: the pin's arrival 156.8 to 169.5 ps
    eco: repaired, setup 41.2 ps, hold 5.9 ps

A first build made the same two sizes in the clock tree step, right after the tree builder and ahead
of the tree step's repair (trial t3, a local edit of ``flow/cts.tcl``, not committed). The top's
last global route then overflowed by one track on one edge, at x 241.7 um and y 12.0 um beside bank
2's east edge, on nets of the fill and configuration buses that the changed repair had placed
differently, and the build stopped there. Sized in the ECO round, the placement and routes up to
detailed routing stay as they were.

A delay cell in front of a pin was tried in run r9 (trial t1) and added 26 ps at SS, more than the
step needed; a resize of a tree buffer moves its branch by 5 to 13 ps.

Result
------

``make flat-timing`` (mode func; shift gives the same clocks) on this build, register groups of
each level, in ps:

=========== ============ =========== ============ ===========
Registers   Mean, SS     Skew, SS    Mean, FF     Skew, FF
=========== ============ =========== ============ ===========
tlb_top     334.9        24.8        198.4        20.4
bank 0, 1   330.8        13.6        194.9        9.8
bank 2, 3   333.6, 333.8 13.6        198.9, 199.0 9.8
tlb_resp    337.6        14.7        199.5        8.2
=========== ============ =========== ============ ===========

The levels' register means lie 6.8 ps apart at SS (r9: 14.5) and 4.6 ps at FF (r9: 6.9): met.
With the banks' SRAMs as groups of their own, the report gives 8.1 and 6.6 ps. The whole design's
register arrivals span 322.4 to 347.5 ps at SS (25.1 ps; r9 29.6) and 189.6 to 210.1 ps at FF (20.6
ps; r9 20.6): met. The top's own skew rose from 18.4 to 24.8 ps at SS and from 17.7 to 20.4 ps at
FF, since its registers in the east half are clocked earlier with the larger buffer. Flat timing:
setup +39.0 ps, hold +1.0 ps at FF, all four sessions pass.

Hold cells (``make hold-count``): 257, 1,103 and 3,024 (r9: 3,023 at the top). The top has 42,771
routed cells (r9: 42,770).

Sign-off
--------

The whole sign-off runs of this build (``make signoff-LEVEL`` at commit 5fd9788, ``--record``), the
partitions first; the partitions' figures came out equal to r9's and left their rows of
``runs/signoff.csv`` unchanged::

    SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_resp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures against r9's: setup at SS +45.4 → +50.7 ps, hold at FF +1.8 → +1.9 ps, cell area
7,571.15 → 7,571.1 um2, power 295.983 → 295.98 mW, wire length 721,833 → 721,850 um. ``make
power-split`` gives the top's clock network 5.554 mW (r9 5.557), ``make ir-sum`` the same drops as
r9 (top 1.29% and 1.62%, sum 1.96% and 2.33%), ``make check-final-tlb_top`` 4.8% SLVT, and
``make check-buses``, ``make scan-shift-tlb_top`` (20 of 20 chains) and ``make xcheck-gate`` pass.
