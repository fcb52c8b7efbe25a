Verification
============

The testbench ``tlb_tb`` (``tb/tlb_tb.sv`` with the package ``tb/tlb_tb_pkg.sv``) drives ``tlb_top`` at
its ports only and checks every output in every cycle against a cycle-level model of the whole TLB
that it carries in its package. The model is written from the specification and the interface
description, and its functions are checked against the Python reference model ``model/tlb_model.py``
through the vector files in ``tests/cases``. Runs are selected with ``+test=NAME`` and ``+seed=N``.
The runs are listed in ``BENCH_RUNS`` of ``tools/sim.mk``, whose ``bench`` and ``bench-sim`` targets
build and run all of them in Verilator and in the simulator.

Every run holds ``rst_n`` and ``preset_n`` low for twelve ``pclk`` cycles (over a hundred ``clk``
cycles) with both clocks running before it judges any output. ``clk`` has a period of 0.889 ns (or the
``+period_ns`` value), ``pclk`` 10 ns, started 3.217 ns in so that its edges wander against ``clk``.
A watchdog ends every run after a fixed number of ``clk`` edges.

Runs
----

============ ======================================================= ===================================================
Run          Drives                                                  Checks beyond the per-cycle model
============ ======================================================= ===================================================
vectors      the five vector files, then 600 cycles of mixed traffic the bench's own functions against every vector line
workload     a keyed hash, a 30-page working set over three ASIDs    ``FIGURE waves_per_cycle``, ``latency_min`` and
             in 4 KB, 64 KB and 2 MB pages, 600 cycles of resident   ``latency_max`` (expected 1.0, 10, 10)
             waves of at most four pages, then 1,750 cycles of mixed
             traffic with ASID and full invalidates
passes       every lane on every port it can reach (122 pairs),      every pass 10 + 5(p-1) cycles after acceptance,
             waves of 5, 6, 8, 9, 17 and 32 pages back to back,      each lane served exactly once, a wave of 8 passes
             empty waves, misses and fills against returns
reset_main   a main reset 3 ps before an edge that loads a result, a outputs low from the falling edge, configuration at
             reset with a wave waiting at the port, APB accesses     reset values, ``apb_pslverr`` and read data 0
             during a main reset and one waiting as it starts        during the reset, no wait state once the APB side
                                                                     sees the reset, no effect of a refused write
reset_apb    APB resets at six points of a read in the middle of     ``apb_pready`` low during the reset, registers kept,
             traffic, one between accesses                           an access in the first cycle after it completes
fills        four pages of one 2 MB page with all requests sent and  request counts (4 and 1), hits and addresses of all
             with one sent, a hot page, back-to-back and unsolicited four pages against the page table, one request for
             fills, an unsolicited 2 MB fill over a miss whose       the hot page, dropped fills not installed, the held
             request is held back, fills without read or write       miss still requested, faults; every resident page
             permission; then the age ladder (below)                 after the ladder
races        an ASID invalidate swept over 16 positions against one  the page is refilled with the new translation, at
             fill (and one of another ASID over 16 more), with       least eight fills cancelled, no request while the
             lookups of the page on a rotating port every cycle, a   dead entry waits
             late fill after a remap, invalidates in traffic
sizes        every SIZE_EN value, a page held twice after its size   SIZE_EN bit 0 reads 1, the lowest way wins, four
             changed without an invalidate, four ports on one        ports hit one entry; a fill taken at the edge before
             entry; then, with key 0, SIZE_EN written from 7 to 5    the invalidate in each of the three cases (4 KB and
             and back twenty times, each against the held fill of a  64 KB pages from 7 to 5, 4 KB pages from 5 to 7),
             4 KB or 64 KB page taken at one of five edges around    and the victims that follow, by the candidates of
             the write's invalidate, with eight 4 KB pages of index  the old setting
             1 that share one entry in every 4 KB way looked up
             every cycle
queue        twelve misses with ``miss_ready`` held low, then a      eight queued, eight requests once each, the rest
             slow and often closed L2 TLB                            requested after a retry
parity       ERR_INJECT before fills, repeated lookups of a bad      the bad entry misses, is cleared, requested once
             entry, an arm that outlives a clear, two bad entries    more and hits afterwards, both pages of a pair miss
             under one lookup in each pair of ways of one size; two  until refilled; the lower of two bad entries
             bad entries in neighbouring ways under one lookup, for  cleared, so that its page misses without a second
             each of the 7 pairs on each port; a parity clear of     clear; a cleared entry misses while its refill is
             each entry of way 7                                     held
apb          every register, unmapped addresses, address bits 1:0,   reset values, written values, ignored bits and
             every invalidate form and the writes that invalidate    writes, which ASIDs still hit afterwards
entries      120 pages of three ASIDs and 310 pages of index 0 in    every copy of nearly every entry through its own
             all sizes over two ASIDs, each looked up on every port; port, stale entries after a reset, victim choice by
             pages that compete for one 2 MB and one 64 KB entry     age before and after a main reset, parity errors
             pair, an ASID invalidate, a main reset, parity errors   found by each bank in ways of every size; every
             placed on each port; then two sweeps that write every   swept entry through every port before and after the
             entry once with ASIDs 20 and 21 alternating by entry,   invalidate and the reset, every resident page after
             with hits in sets 16 to 31 between fills, each followed the parity clears, at least 8 fills whose victim a
             by an ASID invalidate; two bad entries in the full      hit at the fill's a+1 edge moved
             table, a main reset, and hits on each way through each
             port timed to the victim choice of a fill
============ ======================================================= ===================================================

The sweeps of the ``entries`` run aim each fill at one entry that the sweep has not yet written. The
bench draws pages of random size and index, predicts each page's victim from the model's ages with
the hash and size table of the specification, and sends only a page whose victim is still unwritten.
An entry that stays younger than every competitor is reached by first rewriting one of them. Each
sweep ends with all 256 entries written, so a fault confined to one entry of one copy is met by a
page of a known ASID. The hits timed to a victim choice are aimed the same way: the bench looks for a
resident page whose entry would be the victim and whose hit at the fill's a+1 edge moves the choice to
another way, holds the fill in the L2 TLB model, and releases it eight edges after the hit's wave is
accepted.

The age ladder at the end of the ``fills`` run checks the replacement ages entry by entry. Before
each fill the bench draws 200 fresh pages, predicts each one's victim from the model's ages, and sends
the page with which the most entries decide the choice at age 3, that is, the victim would differ were
that entry's age 2. Where no page does, it sends the one that raises the most ages of entries not yet
decided. The ladder ends when all 256 entries have decided a choice at age 3 (524 fills in Verilator)
and then looks up every resident page. It makes no lookup before that, since a hit resets an age.
The next page is sent as soon as the victim of the last one is chosen, which keeps the fill path busy
and the fills in the order of their pages.

The additions to the ``parity`` run aim bad entries with the same victim prediction, aging an entry
that is too young to be chosen by fills that pass it over. For each port and each pair of
neighbouring ways (0 and 1 up to 6 and 7), a page whose lookup meets bad entries in both ways is sent
on that port, with good resident pages on the lower ports. The lower entry must be cleared, so its
page then misses without a parity error and asks for no second clear; a clear sent elsewhere shows
as ``fill_ready`` held low by that second clear, or as a resident page that misses. The upper entry
of one pair is the lower of the next. A page's sets in two ways of one size are tied by the hash
(every page bit lands in one set bit of each way, so the two sets have equal parity but for the
key), so the upper entry is chosen together with a page that looks up both. Then each of the 32
entries of way 7 receives a bad page, which is looked up and cleared, and the page is looked up once
more with its refill held in the L2 TLB model: it must miss. Way 7 loses every tie of ages, so it is
the victim only as the strictly oldest candidate, and no other run places a clear there.

The ``races`` run uses seed 3 and ``queue`` seed 2; the others use seed 1. The sign-off command takes
twelve runs at most, so the size enables' race runs inside ``sizes``. The twelve runs take 13.9 s
in Verilator (``make bench`` at the release 1.3.2 RTL and testbench) after a build of about 5 minutes
on a shared machine, most of it the design. The ``entries`` run takes 4.9 s of that (38,876 edges,
under its watchdog of 80,000), ``sizes`` 1.9 s (18,104 edges, 46,000 allowed), ``fills`` 1.3 s
(10,131 edges, of which the age ladder takes 524 fills, 40,000 allowed) and ``parity`` 2.3 s (16,291
edges, 40,000 allowed); before the age ladder and the aimed parity cases these two took about 1,600
and 3,700 edges. All twelve runs also pass in the four-state simulator (``make bench-sim``). The
sign-off bench check runs the same twelve runs; its simulated time (``rtl_simulation_s``, 40 s
allowed) is in each level's sign-off record.

A separate four-state bench, ``tb/tlb_xcheck_tb.sv`` (``make xcheck``), leaves every data input
unknown and drives only the valid, select and ready inputs for the 200 cycles after reset. It then
sends one wave of known pages, one on each lookup port, takes the miss requests, and runs 60 cycles
more. It fails if ``req_ready``, ``rsp_valid``, ``rsp_last``, ``rsp_lane_valid``, ``rsp_hit``,
``rsp_fault``, ``miss_valid``, ``fill_ready``, ``apb_pready`` or ``apb_pslverr`` is unknown in any
cycle after reset. The wave is there because a bank's valid bits reach the outputs only through a
lookup: in the RTL, where an unknown reset condition takes the branch without reset, a bank whose
reset is forced unknown runs normally while idle and passed the check without the wave. The
selftest ``make xcheck-selftest`` forces the reset of ``u_bank2`` unknown from the start and passes
only if ``rsp_hit`` is then unknown; it fails on ``rsp_hit``, ``rsp_fault``, ``miss_valid`` and
``fill_ready``. The same bank reset forced in the previous bench, without the wave, passed.

A second bench of the top, ``tlb_reset_tb`` (``tb/tlb_reset_tb.sv``), checks the miss port around a
main reset that meets a request waiting at the port (the integration guide, Resets; the interface
description, Miss requests and fills). A lookup of one page misses in the empty table while
``miss_ready`` stays 0, so its request waits, not taken; ``rst_n`` falls ``+at`` cycles after the
request appears, is held for ``+hold`` edges of ``clk`` and rises again. Checked 100 ps after every
falling edge of ``clk``, the bench requires:

- the waiting request unchanged, page and ASID, until the reset;
- ``miss_valid`` 0 as ``rst_n`` falls, while it is low, and for 40 cycles after its release, through
  the four edges of the internal reset, since no miss has been made since the reset;
- the same lookup after the reset to miss again and request the page once; once that request is
  taken and answered by a fill, a third lookup hits with the fill's address and attributes.

Its runs are ``+at=20 +hold=3`` (the shortest reset that the interface description allows),
``+at=0 +hold=3`` (the reset at the first falling edge that shows the request) and
``+at=5 +hold=16``. The sign-off configurations of the top and the response name it as
``[[extra_bench]]``: it runs in the coverage and mutant checks, in CI too, which require every run
to pass on the RTL with no mutant on, but not in the sign-off bench check, and it does not count at
a release. ``make bench`` and ``make bench-sim`` run it after the twelve runs of the main bench.

Each kind of check in it was seen to fail on a bad RTL in a scratch copy of the RTL as at 118c7d2, in
Verilator, in all three runs unless a run is named:

- the synchronous reset of the miss queue's request valid flop left out: ``BENCH FAIL reset:
  miss_valid 1 after a main reset, with no miss made since``;
- ``miss_valid`` not gated by the raw reset: ``miss_valid not forced low as rst_n falls``;
- a request counted as sent without ``miss_ready``: ``held request changed to 0 000000000/0 before it
  was taken`` in the runs with ``+at=20`` and ``+at=5``; with ``+at=0`` the reset comes before the
  check sees the request drop, and that run passes;
- bit 0 of ``fill_attr`` inverted at the top: ``hit with address 0abcde15a4 and attributes 100,
  expected 0abcde15a4 and 101``.

The checks of ``miss_valid`` while ``rst_n`` is low (behind the one at its fall), of a second request
and of the number of requests taken were not seen to fail.

Scan enable protocol
--------------------

The constraints of the flow's own mode give ``scan_en`` a multicycle of 11 ``clk`` periods for setup
and keep its hold at the launching edge, and bound its paths into the ``pclk`` flops by the same 11
periods. That rests on the test protocol, which the benches now check with
``tb/tlb_scan_enable_check.svh``:

- ``scan_en`` is launched by a rising edge of ``clk``: every change comes within 0.4 ns (the input
  budget of the scan ports) after such an edge.
- No rising edge of ``clk`` or ``pclk`` follows the launching edge within 11 periods of 0.889 ns
  (9.779 ns). In functional operation ``scan_en`` therefore stays 0, and a tester switches it only
  while both clocks run at the 10 ns shift period, which leaves 10 ns to the next edge.

The value before the first ``clk`` edge is the power-up state and is not checked, and an unknown
``scan_en`` after it is a violation. A violation is reported with ``$error`` as ``SCAN ENABLE
PROTOCOL`` and stops the run in Verilator. The check is instantiated in ``tlb_tb``, where
``scan_en`` is now a driven signal held at 0 (every run of ``make bench``, ``make bench-sim`` and the
sign-off bench), and in the scan shift bench, which now raises ``scan_en`` 0.1 ns after the first
``clk`` edge, lowers it 0.1 ns after the last shift edge and gives one more edge 10 ns later.
``make bench-sim`` now also fails a run whose simulator exits non-zero, as it does after an
``$error``.

Two selftests show it failing. ``make scan-enable-selftest`` runs the ``vectors`` run in Verilator
twice, with ``scan_en`` raised for one ``clk`` cycle 0.1 ns after an edge (``+scan_en_break=fast``)
and raised 0.6 ns after an edge (``+scan_en_break=late``); each run must stop with its own message
(``clk rises 0.889 ns after the clk edge that launched scan_en`` and ``scan_en changes 0.600 ns after
the last clk edge``). ``make scan-shift-enable-selftest`` runs the bank's shift bench with
``+scan_en_late`` and must see the second message. The check judges the port alone; that the paths
from ``scan_en`` meet the eleven periods is left to the timing of the flow's own mode.

Gate-level checks
-----------------

Two short benches run on the routed netlists, with the kit's cell models (``tb/gate_cells.py`` wraps
them for the cells that the netlists use) and the SRAM and clock-gate models. ``GATE_BUILD`` selects
the folder that holds the levels' netlists and chain reports (``build`` by default), and
``SCAN_RTL`` the top RTL that placed the partitions' chains in the top's ports, so that an older
netlist can be checked against the RTL it was built from. The reset check takes its scan width from
the top netlist.

- ``tb/tlb_scan_tb.sv`` (``make scan-shift-tlb_bank``, ``-tlb_resp`` and ``-tlb_top``) drives both
  clocks from one 100 MHz clock and ``scan_en`` as above, and shifts a lone 1, a lone 0 and random
  bits through every chain at once, for the longest chain and 128 cycles more. A chain fails if it is
  broken, inverted or of another length than the stitcher's report, and the bench names the delay
  and polarity that it found instead. ``tb/scan_chains.py`` takes each chain's length from that
  report and refuses a report that names a flop twice, names a flop that is no scan flop, or leaves
  a scan flop out. The top runs with the partitions' routed netlists inside it.
- ``tb/tlb_gate_xcheck_tb.sv`` (``make xcheck-gate``) is the four-state check above, wave included,
  on the routed top with the partitions' routed netlists, from unknown state, with the same ten
  control outputs.

Their selftests: ``scan-shift-selftest`` moves one SI pin of a copy of the bank's netlist so that
chain 1 skips a flop and passes only if that chain alone fails, one edge short and inverted;
``xcheck-gate-selftest`` forces the response's reset unknown and passes only if ``miss_valid`` and
``fill_ready`` are then unknown; ``xcheck-gate-bank-selftest`` forces the reset of ``u_bank2``
unknown and passes only if ``rsp_hit`` is then unknown; ``scan-shift-enable-selftest`` is described
above.

Run on the routed design at 6a1a3e9 and again at b87755f (run r6), all 19 chains of the top shift
through (chains 0 to 6 of 1,574 to 1,576 flops, chain 7 of 78, the banks' of 1,192 and 1,194 and the
response's of 1,296 and 1,298), the ten control outputs are known after reset, and both selftests
passed. After the changes above, every gate-level target was run again on the routed netlists of
run r6 (``GATE_BUILD`` set to a copy of that build, ``SCAN_RTL`` to the top RTL of b87755f, whose
top has 19 scan ports where the present RTL has 20):

=============================== ====== ==========================================================
Target                          Result Lines from the log
=============================== ====== ==========================================================
scan-shift-tlb_bank             pass   ``SCAN PASS: 2 of 2 chains, 1322 cycles``
scan-shift-tlb_resp             pass   ``SCAN PASS: 3 of 3 chains, 1426 cycles``
scan-shift-tlb_top              pass   ``SCAN PASS: 19 of 19 chains, 1704 cycles``
scan-shift-selftest             pass   ``shifts out after 1191 edges inverted, expected 1192``
scan-shift-enable-selftest      pass   ``scan_en changes 0.600 ns after the last clk edge``
xcheck-gate                     pass   ``XCHECK PASS: 261 samples, 10 control outputs known``
xcheck-gate-selftest            pass   8 of 10 outputs unknown, ``miss_valid`` in 311 of 311 samples
xcheck-gate-bank-selftest       pass   8 of 10 outputs unknown, ``rsp_hit`` in 101 of 311 samples
=============================== ====== ==========================================================

At gate level a bank whose reset is forced unknown is seen without the wave as well: the netlist's
synchronous resets are gates, so the bank's outputs turn unknown at once and ``req_ready``,
``miss_valid`` and ``fill_ready`` follow (a run of the idle part alone on the r6 netlists). Capture is
never simulated, and both clocks run in phase, so a test enable tied high or a crossing inside a
chain is not found. The present RTL, with its twentieth scan chain, has no routed netlist yet.

Checks in every run
-------------------

- The outputs ``req_ready``, ``rsp_*``, ``miss_valid``, ``miss_vpn``, ``miss_asid`` and ``fill_ready``
  equal the model's in every cycle. ``rsp_*`` fields, ``rsp_tag`` and ``rsp_last`` included, are 0 when
  ``rsp_valid`` is 0, and lane fields are 0 for lanes that are not served or that miss. ``miss_vpn``
  and ``miss_asid`` are compared while ``miss_valid`` is 1.
- While ``rst_n`` is 0, ``req_ready``, ``rsp_valid``, ``fill_ready`` and ``miss_valid`` are 0, also
  1 ps after ``rst_n`` falls, and no transfer completes on any pair. ``apb_pready`` is 0 while
  ``preset_n`` is 0 and outside the access phase.
- A scoreboard that does not use the model checks that each result belongs to a wave in flight, that
  pass p of a wave is sampled 10 + 5(p-1) edges after acceptance, that no lane is served twice or
  outside the mask, and that the last pass completes the mask.
- The L2 TLB model fails the run on a second request for a page and ASID whose first is still
  outstanding or offered.
- APB reads return the model's register values with ``apb_pslverr`` 0, unless the run expects the
  main domain to be in reset.
- ``scan_en`` keeps the protocol above; it stays 0 in these runs.

Latency
-------

The specification asks for one latency, at most 13 cycles, on every port and lane; the design's is
10 cycles for the first pass of a wave and 10 + 5(p-1) for pass p. Three things in the bench show it,
none of them through the model:

- The scoreboard above stamps every accepted wave with its edge and fails the run on any pass that
  is not sampled exactly 10 + 5(p-1) edges later. It is active in all twelve runs, so every result of
  every run is timed.
- The ``passes`` run drives every lane on every port it can reach (122 pairs, lane i on ports 0 to
  min(i, 3)), so each lane of each port returns under that check at least once, with idle lanes
  below it, and waves of 5 to 32 pages that take 2 to 8 passes.
- The ``workload`` run records the first-pass latency of every wave and prints ``FIGURE latency_min``
  and ``latency_max``; it fails unless both are 10 and the accepted rate of resident waves is 1.0.

In the sign-off bench check of run r7 (the partitions' whole runs, tlb_bank and tlb_resp, at
commit 3d22063's bench) the figures read ``bench_waves_per_cycle=1 bench_latency_min=10
bench_latency_max=10 bench_cycles=3870``, and every run passed.

At the release commit (416016c, run rel1, ``make signoff`` from a clean clone) the sign-off bench
check ran the twelve runs at every level and passed all of them (15 items at ``tlb_bank`` and
``tlb_resp``, 16 at ``tlb_top``, which has ``pclk`` too), with the same figures at each level:
``bench_waves_per_cycle=1 bench_latency_min=10 bench_latency_max=10 bench_cycles=3870``. The
``signoff run --release`` runs of the same commit gave them again.

At release 1.1 (bbd6f69, run rel11) the whole runs of ``make signoff`` from a clean clone passed the
bench check at every level with the same figures, and the ``signoff run --release`` runs of the same
commit gave them again.

The L2 TLB model answers each request once, with the same page and ASID, after a delay drawn in a
range that each run sets, and in random order among the answers that are due. Its page table gives
every 2 MB region of an ASID a size (4 KB, 64 KB or 2 MB, chosen by a hash unless the run sets it), and
every page a physical page, permissions and attributes from a hash of the page at its size and the
region's generation; a remap raises the generation. The answer is taken when the request arrives, so
a remapped page still receives its old answer. Bits of ``fill_ppn`` below the page size are random,
and 2 MB answers use size code 3 half of the time. A main reset drops every request and answer.

How the expected results are formed
-----------------------------------

The model steps once per ``clk`` edge with the inputs the bench drove for that edge and produces the
outputs of the next cycle. Its timing follows the specification, counted from the F1 edge of a pass
(the accepting edge for a first pass): the lookup at edge 6 (B2), the result, the age update and the
miss-queue offers at edge 9 (R2), and the return of left-over lanes to F1 at edge 5. A fill taken at
edge a is matched with the queue at a+1, chooses its victim and raises ``slot_req`` at a+2, gets the
first F1 edge from a+4 on that no return needs, writes its entry at that slot edge plus 6 and frees
the path, with its retiring entries, at the slot edge plus 8, where R1 captures its marker (a+12 for a
slot at a+4). A dropped fill frees the path at a+2. A parity clear is queued at the R2 edge of the lookup and takes the idle path at the next
edge, then follows the same timing. The main reset is modelled through the four-flop synchronizer:
the internal reset acts from the third edge after ``rst_n`` falls until the fourth edge after it
rises, so ``req_ready`` first rises at the fifth.

Several points of the timing are readings of the specification that other readings could meet as well:

- The age update and the offers act at the R2 edge. The fill path is free again at the edge at which
  R1 captures the marker, so "passes R1" is read as "enters R1"; the next fill can be taken at a+13.
- An entry whose request transfers at the fill's a+1 edge counts as sent and becomes covered.
- At an edge that has both an invalidate and the fill's match, the fill's entry becomes retiring and
  the fill is cancelled. A miss offered at the edge of an invalidate is queued and survives it.
- An ERR_INJECT arm is used up by the first fill that is not cancelled when its victim is chosen.
- ``fill_ready`` is not compared in the cycles in which the internal main reset is still asserted
  after ``rst_n`` has risen.

The edge at which a register write reaches the main domain is not fixed by the specification, so
register writes are not predicted at one edge. From the third ``clk`` edge after the setup edge of the
write until ``apb_pready``, the bench keeps one copy of the model for every edge at which the write
may have landed. Each cycle it drops the copies whose outputs disagree with the design and merges
copies with equal state, and when the access completes it keeps only the copies that applied the
write (or none of them, after ``apb_pslverr``). A run fails when no copy is left. This keeps the
invalidate races exact: the outputs decide where the invalidate landed. In the ``races`` run the
lookups of the page in every cycle make an installed entry visible, and the run counts the fills that
ended installed, cancelled or dropped (on the present RTL: 2 installed before the invalidate, 10
cancelled, one for each edge from a+1 to a+10, and 4 dropped).

Not checked
-----------

- ``miss_vpn`` and ``miss_asid`` while ``miss_valid`` is 0, ``apb_prdata`` outside a completed read,
  ``apb_pslverr`` outside a completed access, and ``scan_out``.
- The number of APB wait states, beyond a limit of 40 ``pclk`` cycles and none for an access that
  starts once the APB side sees a main reset (the run prints the range seen).
- The internal ports of the partitions, the clock gates and the side-band stations; they are seen only
  through the top's outputs.
- Scan shift in the RTL benches, where ``scan_en`` is held at 0; the gate-level bench above shifts
  the routed chains. The scan enable check judges only the times of the bench's own changes against
  the clock edges.
- Faults that reach a single entry of one copy are caught only when that entry holds a page before the
  event that the fault spoils and the page is then looked up through that copy's port. The sweeps of
  the ``entries`` run write every entry before the ASID invalidates and the main reset, the age
  ladder makes every entry's age of 3 decide a victim choice, and every entry of way 7 is cleared
  once. Cancelled fills, parity clears in ways 0 to 6 and ages of 1 and 2 still reach only the
  entries that the runs happen to lead them to.
- The choice of the lowest way among several parity errors is checked for neighbouring ways only:
  7 of the 28 pairs of ways in each bank. A fault that ignores an error in way v when a way above
  v + 1 also reports one is not looked for.

Mutants
-------

We measured the mutant check with ``signoff run signoff/<level>.toml --only mutants`` in run r6,
before and after the earlier additions to the ``fills``, ``parity`` and ``entries`` runs, and again
after the tests for the survivors below (RTL as at 1f4942a, each level into its own output folder,
283 s for ``tlb_resp``, 318 s for ``tlb_bank`` and 558 s for ``tlb_top`` at four jobs).

========= ============ ============ ============ ============ ============ ============
Level     Drawn, r6    Control, r6  Drawn, r6    Control, r6  Drawn, now   Control, now
          before       before       after        after
========= ============ ============ ============ ============ ============ ============
tlb_bank  25 of 30     18 of 20     29 of 30     20 of 20     30 of 30     20 of 20
tlb_resp  25 of 30     19 of 20     27 of 30     20 of 20     30 of 30     20 of 20
tlb_top   26 of 30     20 of 20     28 of 30     20 of 20     30 of 30     20 of 20
========= ============ ============ ============ ============ ============ ============

Each survivor of run r6 now fails a run. The test of each is written from the specification; the
line is the first failure in the mutant's run.

- ``tlb_bank``: the valid bit of way 7, set 21 is written 1 by every fill write (``fill_install &&
  !fill_cancel`` stuck at 1), so a parity clear or a cancelled fill of that entry leaves it valid. The
  clear of every entry of way 7 in the ``parity`` run finds it: the entry stays valid with the tag
  word that the clear wrote, that of the last fill taken, which is the bad page itself with good
  parity, so the lookup made while its refill is held hits. ``BENCH FAIL parity: lane 0 hit/fault 10,
  expected 00``.
- ``tlb_resp``: bit 1 of the way of a parity clear stuck at 1 when the lowest port with an error is
  port 2 or 3, so the clear of way w goes to way w + 2 in the same set. The pairs of bad entries on
  ports 2 and 3 find it: the lower entry stays bad, so its page reports the error again and asks for
  a second clear. ``BENCH FAIL parity: fill_ready 0, expected 1``.
- ``tlb_resp``: the saturation test of the age of way 0, set 23 reads bit 0 as 1, so an age of 2
  stays 2; and that of way 5, set 18 compares with 1 in place of 3, so an age of 1 stays 1 and one of
  3 wraps to 0. The age ladder of the ``fills`` run makes both entries decide a victim choice at age
  3, so the victim differs and a page that the model still holds misses in the lookups after the
  ladder. ``BENCH FAIL fills: lane 1 hit/fault 00, expected 10`` for both.
- ``tlb_top``: in bank 2 only, the choice of the lowest way with an error ignores an error in way 4
  when it decides for way 5, so errors in ways 4 and 5 send the clear to way 5 and the OR of the two
  sets. The pair of ways 4 and 5 on port 2 finds it as above. ``BENCH FAIL parity: fill_ready 0,
  expected 1``.
- ``tlb_top``: the first flop of the APB side's synchronizer of the main reset state held at 1, so an
  access during a main reset is refused by the main side after the round trip instead of at once.
  The ``reset_main`` run now requires no wait state for an access that starts once the APB side sees
  the reset (the specification, Configuration: it "completes at once"). ``BENCH FAIL reset_main: read
  during a main reset took 3 wait states``.

While the tests were written, each of these mutants was also run in the four-state simulator on the
mutated netlist that the r6 mutant check had written, with the same outcome.

The synchronous reset of the miss queue's request valid flop, left out, is a fault outside the draw
that the main bench does not find: a request that waits, not taken, when the internal reset begins
stays in the flop, and ``miss_valid`` raises it again at the edges between the release of ``rst_n``
and the end of the internal reset, with no miss made since. In a scratch copy of the project at
118c7d2 with this fault and the second bench, ``signoff run signoff/tlb_resp.toml --only
bench,coverage,mutants`` passed the bench check's twelve runs and failed the coverage and mutant
checks on the second bench's run ``at=20,hold=3`` (``BENCH FAIL reset: miss_valid 1 after a main
reset, with no miss made since``); ``make xcheck`` failed too, with ``miss_valid`` unknown in 5 of 261
samples after reset, since the flop starts unknown and keeps that value through the reset.
