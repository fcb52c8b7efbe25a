Protocol models
===============

We check the miss queue, the fill path and the invalidates of the response partition with two Murphi
models, run by rumur (2025.02.02, Debian package). The message model treats each step of the miss and
fill protocol as one atomic event and adds software remaps, so it can tell a stale translation from a
fresh one. The pipeline model steps the same protocol one clock edge at a time, from the table read at
B2 to the fill write at the slot's B2 edge, and finds the races between events that land on one edge.
The rules modelled are those of the specification (sections Pipeline and latency, Lookup bank, Response
and Resets) and of the interface description (Miss requests and fills, Where requests meet).

Both models stop at the first error. They are run from ``model/murphi/Makefile``:

.. code-block:: sh

   make -C model/murphi model                  # rules as specified
   make -C model/murphi model RULES=first      # the first specification's rules, without findings 1 and 2

Each model is compiled by rumur for 4 threads, then with ``cc -O2 -mcx16 -lpthread``, and run under a
10-minute timeout. Generated C, binaries and logs go to ``build/model``. The target fails if a verifier
reports an invariant, an ``error`` statement, a deadlock or a liveness property that fails, or if it
does not finish. With the first specification's rules it fails, on the first counterexample below;
the specification now carries the two rules that findings 1 and 2 proposed, and passes.

Message model
-------------

``model/murphi/messages.m`` holds:

- two 4 KB pages A and B in one 2 MB page, two ASIDs, a queue of two entries, and an L2 TLB that
  holds up to three requests and answers them in any order
- a mapping version and page size per ASID, which software remaps once, with the answer carrying the
  mapping at the time of the request (the worst case for staleness)
- invalidates of one ASID and of all, a SIZE_EN write (invalidate all and a new 2 MB enable) and a
  main reset that clears the queue, the fill path, the table and the L2 TLB's requests together
- the fill path as three steps: taken (a), decided (a+1), and write with marker as one step
- the installed table as a set of translations per ASID (A at 4 KB, B at 4 KB, the 2 MB page), each
  with its version
- combined steps for the events that can share the a+1 edge with the decision: a request that
  transfers, an invalidate of the fill's ASID and an invalidate of all

Checks:

============================================ =====================================================
Check                                        Form
============================================ =====================================================
Ownership                                    invariant: per page and ASID, the answers outstanding
                                             (L2 TLB and a fill not yet decided) equal the sent
                                             entries that wait for one (live, covered, dead)
No stale translation                         invariant, and at the write: an installed version is
                                             never below the version at the ASID's last invalidate
One copy of a page                           at the write: no valid translation of the same version
                                             overlaps the one installed
One entry per page                           invariant
No fill for a dead or covered entry          at the write: the filled entry is retiring
No fill from before a reset                  at the decision
Progress                                     liveness: every entry can become free again
============================================ =====================================================

The liveness property is checked in a second run without main resets (``messages_noreset``), since a
reset frees every entry and would satisfy it from any state.

Pipeline model
--------------

``model/murphi/pipeline.m`` has one rule per rising edge of ``clk``. Its parameters are the inputs at
that edge: the pages and ASID of the wave that reads at B2, ``miss_ready``, which outstanding request
the L2 TLB answers, an invalidate, and the victim where the age would choose. Every update is computed
from the state before the edge. It holds:

- the B2, B3 and R1 registers (misses and the slot marker), with the offer at the R2 edge
- the fill path registers at a, a+1 and a+2, the bank fill register at a+3, the slot bubble at F1 at
  a+4, its way through M1 to M4 and B1, the write at a+10 and the marker at R1 at a+12
- a dropped fill that frees the path at a+2
- the miss queue with the five states and the sent bit, ``miss_valid`` from the lowest unsent live
  entry
- two ways of two lines: way 0 holds 4 KB pages (page p in set p), way 1 holds the 2 MB page in either
  line, or 4 KB pages when 2 MB is disabled, so every size has two candidates
- invalidates that reach the table, the queue and the fill path at one edge, applied before the B2
  capture and before the fill write of that edge

Waves in F1 to M4 touch no shared state, so we feed each wave straight into the B2 read and keep the
front end only as the 5-cycle delay of the slot marker. No wave reads at the slot's B2 edge, which is
the bubble. A request that is outstanding at an invalidate of its ASID is marked stale, standing for
an answer that can carry the mapping from before a remap.

Checks: ownership as in the message model, no stale fill written, a lookup never hits a line written
from a stale fill, at most one valid line per page and ASID (overlapping sizes count), one queue entry
per page, a wave that reads after the slot's write sees the new line unless an invalidate removed it,
and every entry can become free again.

Results
-------

Runs on 4 threads of the shared build machine:

=============================== ========== =========== ======== ===================================
Model                           Rules      States      Time     Result
=============================== ========== =========== ======== ===================================
messages                        first      875         < 1 s    ownership fails, finding 1
messages                        spec       503,700     21 s     no error
messages_noreset                spec       503,700     20 s     no error, liveness proved
pipeline                        first      12,017      < 1 s    ownership fails, finding 1
pipeline                        spec       215,864     33 s     no error, liveness proved
=============================== ========== =========== ======== ===================================

The whole ``make model`` takes about 2 minutes. A run that stops at an error explores a different
number of states each time on several threads (the message model's first run stopped at 823 states
in an earlier run). With one of the two changes only, both models find case 2 (4,552 states in the
message model, 12,732 in the pipeline model).

The cover points were reached in the passing runs: the old answer of a covered page dropped at a dead
entry after a remap and invalidate (messages), a 2 MB answer installed as a 4 KB page next to the
other page's own line with only 4 KB enabled (both models), and an offer merged into a written fill
before its marker reached R1 (pipeline).

Each check was seen to fail on a broken model:

- switching the L2 TLB's reset rule off (``RESET_DROPS_L2``) gives a pre-reset answer matched to a new
  entry: a miss on A, its request, a main reset, a new miss on A, the old answer
- making the decision keep dead and covered entries after their fill has gone (and removing the
  ownership invariant) fails the liveness property
- removing the ownership invariant with the first covering rule gives a stale translation installed
  (case 2 run on to its end)
- letting offers see the fill's installed size only from a+1 (``SIZE_FROM_A1`` in the pipeline model)
  gives two valid copies of the 2 MB page after 7 s and 203,825 states

Findings
--------

1. An invalidate at the decision edge strands the matched entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill rule (at a+1 a live entry becomes retiring, a covered or dead entry becomes free) and the
invalidate rule (a sent live or covered entry becomes dead) both act on the fill's own entry when an
invalidate of its ASID arrives at a+1. The first specification gave no order. If the invalidate's result is
kept, the entry is dead although its only answer has just been taken, so it is never freed. Every
later miss on that page merges into it, the page is never requested again, and the lane misses for
good. The same holds for a fill that reaches a dead or covered entry at a+1. ``RULES=first`` keeps this
order so that the counterexample can be seen.

Rule, now in the specification: at a+1 the fill's own entry follows the fill rule even if an invalidate of that edge
matches it, so it becomes retiring (the fill is cancelled and its slot writes the victim invalid) or
free. Other matching entries follow the invalidate rule. This is ``MATCH_BEATS_INVALIDATE``.

2. A request that transfers at a+1 is freed while outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a+1 a covered live entry "becomes covered if it was sent, and free if not". Unlike the invalidate
rule, this does not say that a request transferring at that edge counts as sent. Read from the sent
bit before the edge, the entry is freed while its request is at the L2 TLB. Its answer later matches
whatever entry holds that page then. After a remap and invalidate, that is a fresh entry, and the old
answer is installed as a stale translation. The L2 TLB also answers the fresh request, so one entry
receives two fills.

Rule, now in the specification: at a+1, an entry whose request transfers at that edge counts as sent, as for
invalidates. This is ``COVER_COUNTS_TRANSFER``.

3. Offers at a+1 need the installed size before it is registered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules are sound here, but tight. The fill counts as in flight from edge a, while its installed size
is registered at a+1. An offer at the a+1 edge must therefore derive the installed size from the fill
register and the enables. If it waits for the registered size, the offer is queued as a new entry
that the a+1 decision does not see, the page is requested again and installed in the second 2 MB way
next to the first copy. No rule change is proposed, but the RTL review should check this path.

Design review cases
-------------------

With the specification's rules, all three cases pass in both models.

- Case 1 (A and B of ASID 5 both requested, A's 2 MB fill covers B, remap and invalidate, a new miss
  on B, B's old answer arrives): B is covered, then dead. The new miss merges into the dead entry, and
  the old answer frees it without an install. The cover point shows the path is reached.
- Case 2 (main reset): with the L2 TLB dropping its requests at the reset, no answer from before it is
  installed. Without that interface rule, an old answer is matched to the next entry of the same page.
- Case 3 (only 4 KB enabled, A's 2 MB answer installed as A's 4 KB page): B stays live, because
  covering uses the installed size, and B's own answer is installed in the other line.

Bench cases
-----------

Edges count from the edge that accepts the first wave at the west port (edge 1). A wave accepted at
edge x reads the table at x+6 and offers its misses at x+9. A fill taken at edge a sets the times of
the fill path. All pages are in one 2 MB page and use ASID 5, and the L2 TLB answers with a 2 MB page
unless stated. The invalidate pulses are easiest to place exactly at the tlb_resp and tlb_bank ports.

Invalidate at the decision edge (finding 1):

=========== ==================================================================================
Edge        Event
=========== ==================================================================================
1           wave, one lane on page A
10          A misses and is queued
11          ``miss_ready`` 1, A's request transfers
12 (a)      fill for A taken
13 (a+1)    invalidate of ASID 5
25 on       waves on page A every few cycles, with an answer for every request
=========== ==================================================================================

Expected: the slot of A's fill passes at a+10 and writes the victim invalid,
the entry is free at a+12, the next miss on A sends a new request and the following fill installs A.
With the first specification's rules the lanes on A miss for good and ``miss_valid`` never rises for A.

Request transfer at the decision edge (finding 2):

=========== ==================================================================================
Edge        Event
=========== ==================================================================================
1           wave, one lane on page A
3           wave, one lane on page B
11          A's request transfers
12 (a)      A's 2 MB fill taken, old physical page, B offered and queued at this edge
13 (a+1)    ``miss_ready`` 1, B's request transfers
22 (a+10)   A's 2 MB page is written
later       software remaps ASID 5 and invalidates ASID 5
later       wave on page B, which misses and sends a second request for B
later       the L2 TLB answers B's first request with the old physical page, then the second
            with the new one
later       waves on page B
=========== ==================================================================================

Expected: B is covered at a+1, its first answer frees it, the new request is
answered with the new page and the final waves on B return the new physical page. With the first specification's
rules they return the old one.

Offer at a+1 (finding 3, a check for the RTL):

=========== ==================================================================================
Edge        Event
=========== ==================================================================================
1           wave on page A
4 (a-8)     wave on page B, whose miss is offered at a+1 = 13
11          A's request transfers
12 (a)      A's 2 MB fill taken
later       waves on pages A and B
=========== ==================================================================================

Expected: no request for B is sent, and after a+12 waves on B hit A's 2 MB line. A second request for
B, or two ways that hit at once, is the fault.

What we decided where the specification is silent
--------------------------------------------------

- The marker passes R1 at the edge that loads it into R1 (a+12). The retiring entry is freed and the
  path is idle from that edge. A dropped fill leaves the path idle from a+2.
- The queue, the decision at a+1 and the offers all read the state before the edge. An entry freed
  at an edge is not reused at that edge, and an entry created at an edge is not seen by an invalidate
  or a decision at that edge.
- An invalidate at the edge that takes a fill ends its time in flight for merging at that edge. The
  fill's entry is dead by then, and the fill is dropped at a+1.
- An invalidate between the write and the marker clears the line, and the fill no longer counts as
  in flight for merging.
- Retiring entries are not changed by invalidates.
- A main reset clears the valid bits (they are flops with a synchronous reset) and the 2 MB enable
  returns to 1.
- A SIZE_EN write has every effect of an invalidate of all.
- Software issues the invalidate after a remap before it issues waves of that ASID again. During the
  window the table can hold translations of both mappings, which the models do not count as two
  copies.
- The victim is any candidate. The age order is not modelled, which covers every age state.

What the models leave out
-------------------------

- Parity errors, the clear through the fill path and ERR_INJECT.
- 64 KB pages, more than two pages, more than two queue entries and the full queue beyond two.
- Waves of more than four pages, so the slot is never held back by a return at F1.
- Ages, the hash and the keys. Sets are fixed per page as described above.
- The APB path. An invalidate is a pulse at one edge everywhere.
- In the message model, the cycles between the write (a+10) and the marker at R1 (a+12), and the
  latency of lookups.
- In the pipeline model, remaps (replaced by the stale mark at invalidates), main resets, SIZE_EN
  writes, and a second ASID. With two ASIDs the pipeline model had passed 9.1 million states after 30
  minutes with no error (with both rules of findings 1 and 2, and one 2 MB line), so we cut it to one ASID.
  Invalidate of all and of one ASID are then the same event.
