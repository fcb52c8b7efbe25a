Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across the boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below has its failing case, its severity, the fix
that the specification now carries (or the reason for none), and the test or run that covers it. The
result column names the run that showed it, and stays "open" until a run does.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - R1
     - A wave with lanes 0-3 on four pages and lanes 4-31 on a fifth. No stage after M4 kept the
       addresses of lanes 4-31, so the extra pass could not be formed.
     - serious
     - The remaining lanes return from M4 to F1 with their full addresses (specification, Front end).
       This replaces the pass register and picker of the first plan (see case S2 below).
     - bench run ``passes`` (waves of 5, 6, 8, 9, 17 and 32 pages, every lane checked): pass at 46cc337
   * - R2
     - Four consecutive 4 KB pages of one non-resident 2 MB page queue four misses, get four 2 MB fills
       and install the page up to four times, evicting live entries.
     - serious
     - A fill retires every live entry that its installed page covers; covered entries drop their own
       fills; a miss covered by the fill in flight is merged; the lowest hitting way wins.
     - bench run ``fills`` (four pages of one 2 MB page, a hot page); Murphi models: pass at 46cc337
   * - R3
     - A fill for ASID 5 is accepted, and an invalidate of ASID 5 comes two cycles later, before the
       write. The write then undoes the invalidate, and a request already sent returns a stale fill.
     - serious
     - An invalidate cancels a matching fill in the response and the banks (the victim is written
       invalid) and marks sent queue entries dead, so their fills are dropped.
     - bench run ``races`` (an invalidate at each of 16 positions against a fill); Murphi models: pass at 46cc337
   * - R4
     - A five-page wave froze the front end, so the four waves behind it gained four cycles, and the
       latency was counted two ways.
     - serious
     - Latency is defined once (accepting edge to sampling edge, 10 cycles). The front end holds only at
       the west port; extra pass p is presented at 10 + 5(p-1); results carry the wave's tag.
     - bench runs ``workload`` (latency 10 to 10, 1.000 waves a cycle) and ``passes``: pass at 46cc337
   * - R5
     - After a main reset alone, the main-domain keys returned to reset values while the APB copy kept
       the written ones.
     - serious
     - One copy of the configuration, in the main domain; APB crosses by handshake; an access while the
       main domain is in reset ends with an error.
     - bench runs ``reset_main`` and ``reset_apb`` (read-back after each reset alone): pass at 46cc337
   * - R6
     - With synchronously reset flops, the handshake outputs kept their values for a cycle after reset
       was asserted, so a wave or a miss was accepted and lost.
     - serious
     - ``req_ready``, ``rsp_valid``, ``fill_ready``, ``miss_valid`` and ``apb_pready`` are forced low by
       the raw reset of their domain.
     - assertions in every bench run, and ``reset_main``: pass at 46cc337
   * - R7
     - Four slot stages carrying 32 lane addresses do not fit a 40 um front end at a sensible density.
     - serious
     - The outline is 366 x 142 um with a 58 um front end, corrected from trial synthesis.
     - placement run p3 (front end 73.8 um, top at 80.8% with partitions) and the floorplan check: pass
   * - R8
     - With ``scan_en`` held at 1 the timer passes no clock through a clock gate, so gated chain flops
       lose their arcs in a shift view, and a top-to-bank link misses hold by about 13 ps at FF.
     - serious
     - ``scan_en`` stays free in the flow and the views; partition chains start and end on ungated
       flops; links between levels are hold-fixed in the top.
     - constraints leave ``scan_en`` free in the flow; shift-mode flat timing at FF (hold +4.66 ps)
       and the scan shift through all 19 chains of the routed top: pass (run r6 at b87755f)
   * - R9
     - The drop along a bank's M5 straps was counted at neither level: a tag column of 5.7 mA between M8
       rows 20 um apart loses about 0.9%.
     - serious
     - Partition IR runs are fed at the top's landing points; M8 rows over the banks are at most 10 um
       apart.
     - the bank's sign-off ir check fed at the top's M8 landing points: pass (0.67% and 0.71%, run r4
       at 6a1a3e9); the top's run (10.07% and 6.15%) and the sum (10.74% and 6.86%): fail, open (run
       r6 at b87755f)
   * - m1
     - The fill was written at the slot's B1 edge, where the wave ahead reads the same SRAM.
     - minor
     - The write is at the slot's B2 edge.
     - bench runs ``fills`` and ``races`` (waves just before and after a slot): pass at 46cc337
   * - m2
     - The side-band could be 516 bits.
     - minor
     - Not taken: the full 21-bit offset keeps the response's merge independent of the result format.
     - none needed
   * - m3
     - A fill of a disabled size had no candidate way; a tag parity error had no action.
     - minor
     - Installed as the largest enabled size not above it (4 KB is always enabled); a parity error
       reports a miss and clears the entry through the fill path.
     - bench runs ``sizes`` (every SIZE_EN value) and ``parity`` (ERR_INJECT): pass at 46cc337
   * - m4
     - The SRAM's pins lie on its 11.2 um edge.
     - minor
     - Memory table and column layout use the 11.2 um edge.
     - placement run p3 and the floorplan check (column orientation): pass

Second review
-------------

These cases were found by reading the plan, before the RTL existed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - S1
     - Pages A and B of one 2 MB page are both requested. A's 2 MB fill retires both. B's answer, read
       from the old mapping, is still on its way when software remaps and invalidates the ASID. B has no
       entry left to mark dead, a new miss on B makes a new entry, and the old answer is installed.
     - serious
     - A covered or dead entry stays until its own fill has returned and been dropped, and new misses on
       its page merge into it meanwhile.
     - bench run ``races`` (a late fill after a remap); Murphi message model, first review case: pass at 46cc337
   * - S2
     - Two eight-page waves back to back: the single pass register is overwritten by the second, the
       picker needs four cycles a pass, and the register had no offset bits for the side-band.
     - serious
     - The remaining lanes return from M4 to F1 with full addresses at the next edge; ``req_ready`` is
       low for that slot only, and fill slots wait for it.
     - bench run ``passes`` (many-page waves back to back): pass at 46cc337
   * - S3
     - A fill requested before a main reset is accepted after it, matches a new entry for the same page
       and installs the old mapping.
     - serious
     - Interface rule: a main reset cancels this TLB's outstanding requests and answers in the L2 TLB,
       and ``rst_n`` is released only after the L2 TLB confirms that none remain.
     - bench L2 model drops its requests at a main reset, run ``reset_main``; Murphi message model with and without the rule: pass at 46cc337
   * - S4
     - With only 64 KB and 2 MB enabled, a 4 KB fill has no legal size; with only 4 KB enabled, a 2 MB
       fill retires a neighbour that it does not install.
     - serious
     - 4 KB pages are always enabled (SIZE_EN bit 0 reads 1); entries are covered at the installed size.
     - bench run ``sizes`` (SIZE_EN bit 0 reads 1); Murphi models, third review case: pass at 46cc337
   * - S5
     - ``rst_n`` falls just before the edge that loads R2: some R2 flops see the reset and others not, and
       ``rsp_valid`` presents a corrupt result.
     - serious
     - ``rsp_valid`` is forced low by the raw reset too, and the internal reset passes two more flops
       without asynchronous clear, so the clock launches both of its edges.
     - bench run ``reset_main`` (``rst_n`` falls 3 ps before an edge that loads a result): pass at 46cc337
