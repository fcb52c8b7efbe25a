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
reset_main   a main reset 3 ps before an edge that loads a result,   outputs low from the falling edge, configuration at
             a reset with a wave waiting at the port, APB accesses   reset values, ``apb_pslverr`` and read data 0 during
             during a main reset and one waiting as it starts        the reset, no effect of a refused write
reset_apb    APB resets at six points of a read in the middle of     ``apb_pready`` low during the reset, registers kept,
             traffic, one between accesses                           an access in the first cycle after it completes
fills        four pages of one 2 MB page with all requests sent and  request counts (4 and 1), hits and addresses of all
             with one sent, a hot page, back-to-back and unsolicited four pages against the page table, one request for
             fills, an unsolicited 2 MB fill over a miss whose       the hot page, dropped fills not installed, the held
             request is held back, fills without read or write       miss still requested, faults
             permission
races        an ASID invalidate swept over 16 positions against one  the page is refilled with the new translation, at
             fill (and one of another ASID over 16 more), with       least eight fills cancelled, no request while the
             lookups of the page on a rotating port every cycle, a   dead entry waits
             late fill after a remap, invalidates in traffic
sizes        every SIZE_EN value, a page held twice after its size   SIZE_EN bit 0 reads 1, the lowest way wins, four
             changed without an invalidate, four ports on one entry  ports hit one entry
queue        twelve misses with ``miss_ready`` held low, then a      eight queued, eight requests once each, the rest
             slow and often closed L2 TLB                            requested after a retry
parity       ERR_INJECT before fills, repeated lookups of a bad      the bad entry misses, is cleared, requested once
             entry, an arm that outlives a clear, two bad entries    more and hits afterwards, both pages of a pair miss
             under one lookup in each pair of ways of one size       until refilled
apb          every register, unmapped addresses, address bits 1:0,   reset values, written values, ignored bits and
             every invalidate form and the writes that invalidate    writes, which ASIDs still hit afterwards
entries      120 pages of three ASIDs and 310 pages of index 0 in    every copy of nearly every entry through its own
             all sizes over two ASIDs, each looked up on every port; port, stale entries after a reset, victim choice by
             pages that compete for one 2 MB and one 64 KB entry     age before and after a main reset, parity errors
             pair, an ASID invalidate, a main reset, parity errors   found by each bank in ways of every size; every
             placed on each port; then two sweeps that write every   swept entry through every port before and after the
             entry once with ASIDs 20 and 21 alternating by entry,   invalidate and the reset, every resident page after
             with hits in sets 16 to 31 between fills, each followed the parity clears, at least 8 fills whose victim a
             by an ASID invalidate; two bad entries in the full      same-cycle hit moved
             table, a main reset, and hits on each way through each
             port timed to the victim choice of a fill
============ ======================================================= ===================================================

The sweeps of the ``entries`` run aim each fill at one entry that the sweep has not yet written. The
bench draws pages of random size and index, predicts each page's victim from the model's ages with
the hash and size table of the specification, and sends only a page whose victim is still unwritten.
An entry that stays younger than every competitor is reached by first rewriting one of them. Each
sweep ends with all 256 entries written, so a fault confined to one entry of one copy is met by a
page of a known ASID. The hits timed to a victim choice are aimed the same way: the bench looks for a
resident page whose entry would be the victim and whose hit in the same cycle moves the choice to
another way, holds the fill in the L2 TLB model, and releases it eight edges after the hit's wave is
accepted.

The ``races`` run uses seed 3 and ``queue`` seed 2; the others use seed 1. The twelve runs take about
11 s in Verilator after a build of about 2.5 minutes, most of it the design. The ``entries`` run takes
about 6 s of that (35 us of simulated time, under its watchdog of 80,000 edges). All twelve runs also
pass in the four-state simulator (``make bench-sim``, 38 s at d652444).

A separate four-state bench, ``tb/tlb_xcheck_tb.sv`` (``make xcheck``), leaves every data input
unknown, drives only the valid, select and ready inputs, and fails if ``req_ready``, ``rsp_valid``,
``miss_valid``, ``fill_ready``, ``apb_pready`` or ``apb_pslverr`` is unknown in any of the 200 cycles
after reset. It passes on the RTL, and a copy that never asserts ``rst_n`` fails on the four
main-domain outputs.

Gate-level checks
-----------------

Two short benches run on the routed netlists, with the kit's cell models (``tb/gate_cells.py`` wraps
them for the cells that the netlists use) and the SRAM and clock-gate models.

- ``tb/tlb_scan_tb.sv`` (``make scan-shift-tlb_bank``, ``-tlb_resp`` and ``-tlb_top``) drives
  ``scan_en`` at 1 and both clocks from one 100 MHz clock, and shifts a lone 1, a lone 0 and random
  bits through every chain at once, for the longest chain and 128 cycles more. A chain fails if it is
  broken, inverted or of another length than the stitcher's report, and the bench names the delay
  and polarity that it found instead. ``tb/scan_chains.py`` takes each chain's length from that
  report and refuses a report that names a flop twice, names a flop that is no scan flop, or leaves
  a scan flop out. The top runs with the partitions' routed netlists inside it.
- ``tb/tlb_gate_xcheck_tb.sv`` (``make xcheck-gate``) is the four-state reset check above on the
  routed top with the partitions' routed netlists, from unknown state, with ten control outputs
  checked for 200 cycles.

Each has a selftest: ``scan-shift-selftest`` moves one SI pin of a copy of the bank's netlist so that
chain 1 skips a flop and passes only if that chain alone fails, one edge short and inverted;
``xcheck-gate-selftest`` forces the response's reset unknown and passes only if ``miss_valid`` and
``fill_ready`` are then unknown. Run on the routed design at 6a1a3e9 and again at b87755f (run r6), all 19 chains of the top shift
through (chains 0 to 6 of 1,574 to 1,576 flops, chain 7 of 78, the banks' of 1,192 and 1,194 and the
response's of 1,296 and 1,298), the ten control outputs are known after reset, and both selftests
pass. Capture is never simulated, and both clocks run in phase, so a test enable tied high or a
crossing inside a chain is not found. Forcing one bank's reset unknown still passes the reset check,
since an idle bank clears its valid flops by itself and its state reaches no control output before
traffic.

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
the internal reset acts from the second edge after ``rst_n`` falls until the fourth edge after it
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
- The number of APB wait states beyond a limit of 40 ``pclk`` cycles (the run prints the range seen).
- The internal ports of the partitions, the clock gates and the side-band stations; they are seen only
  through the top's outputs.
- Scan shift in the RTL benches, where ``scan_en`` is held at 0; the gate-level bench above shifts
  the routed chains.
- Faults that reach a single entry of one copy are caught only when that entry holds a page before the
  event that the fault spoils and the page is then looked up through that copy's port. The sweeps of
  the ``entries`` run write every entry before the ASID invalidates and the main reset, but parity
  clears, cancelled fills and particular age sequences still reach only the entries that the runs
  happen to lead them to.

We measured the mutant check with ``signoff run signoff/<level>.toml --only mutants`` on the present
RTL, before and after the additions to the ``fills``, ``parity`` and ``entries`` runs.

========= ====================== ====================== ====================== ======================
Level     Drawn, before          Control, before        Drawn, after           Control, after
========= ====================== ====================== ====================== ======================
tlb_bank  25 of 30               18 of 20               29 of 30               20 of 20
tlb_resp  25 of 30               19 of 20               27 of 30               20 of 20
tlb_top   26 of 30               20 of 20               28 of 30               20 of 20
========= ====================== ====================== ====================== ======================

The survivors after the additions are listed below. The specification defines the behaviour that
each of them changes, so each can be caught by more directed stimulus.

- ``tlb_bank``: the valid bit of way 7, set 21 is written 1 by every fill write, so a cancelled fill
  or a parity clear of that one entry leaves it valid. No run places a clear or a cancelled fill on
  that entry and then looks up the page that the write left there.
- ``tlb_resp``: bit 1 of the way of a parity clear stuck at 1 in one arm of the port priority, so
  the clear goes to way w + 2. The wrong entry is cleared and the bad one is overwritten by the refill, which lands in the
  same candidate ways, so only a later lookup of the page held in way w + 2 shows it.
- ``tlb_top``: in bank 2 only, a parity error in way 4 ignored by the choice of the lowest way with an
  error. It shows only when way 4 and a higher way of bank 2 report errors in one lookup and the
  clear sent elsewhere spoils a page that is looked up later.
- ``tlb_top``: the first flop of the APB side's synchronizer of the main reset state held at 1. An
  access during a main reset is then refused by the main side instead of at once, and still ends with
  ``apb_pslverr``. Only the number of wait states differs, which the bench does not check.
- ``tlb_resp``: the saturation of one entry's age at 3 (an age of 2 that stays 2, or an age of 1 that
  stays 1 and an age of 3 that wraps to 0). The victim choice differs only when that entry competes
  at those ages with a lower way of equal age, which the sweeps reach for other entries but not for
  these.
