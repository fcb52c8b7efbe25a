Interface
=========

This page gives what is seen at the ports and registers of tlb_top and of its two hardened partitions.
The behaviour behind them is in the specification (doc/spec.rst). Every port is synchronous to ``clk``
unless the table says otherwise. A transfer on a valid/ready pair completes at a rising edge of ``clk``
at which both are 1.

Top ports
---------

Lane requests (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ===================================================================
Port                         Dir   Meaning
============================ ===== ===================================================================
``req_valid``                in    A wave is offered.
``req_ready``                out   The front end takes the wave at this edge. Driven from a flop and
                                   forced low while ``rst_n`` is 0.
``req_vaddr[1535:0]``        in    Virtual address of lane i in bits 48i+47 to 48i.
``req_mask[31:0]``           in    Lane i is active when bit i is 1. A wave with no active lane is
                                   accepted and gives one result with every lane invalid.
``req_asid[6:0]``            in    Address-space ID of the whole wave.
``req_write``                in    The wave stores; the permission check asks for write access.
``req_tag[5:0]``             in    Returned on every result of the wave.
============================ ===== ===================================================================

Results (east edge)
~~~~~~~~~~~~~~~~~~~

There is no back-pressure on results. One result is presented for each pass of a wave.

============================ ===== ===================================================================
Port                         Dir   Meaning
============================ ===== ===================================================================
``rsp_valid``                out   A result is presented in this cycle. Forced low while ``rst_n`` is 0.
``rsp_last``                 out   This is the last pass of the wave.
``rsp_tag[5:0]``             out   ``req_tag`` of the wave.
``rsp_lane_valid[31:0]``     out   Lane i was served in this pass.
``rsp_hit[31:0]``            out   Lane i found a translation. Only meaningful where lane_valid is 1.
``rsp_fault[31:0]``          out   Lane i hit but the access is not allowed (see Permissions).
``rsp_paddr[1279:0]``        out   Physical address of lane i in bits 40i+39 to 40i, where lane i hit.
``rsp_attr[95:0]``           out   Attribute bits of lane i in bits 3i+2 to 3i, where lane i hit.
============================ ===== ===================================================================

A lane that is valid and misses has ``rsp_hit`` 0 and ``rsp_fault`` 0, and its page is offered to the
miss queue. Bits of lanes that are not valid in the pass are 0, and so are ``rsp_paddr`` and ``rsp_attr``
of a lane that misses. While ``rsp_valid`` is 0 every other ``rsp_`` output is 0, except in the
cycles up to the fourth rising edge of ``clk`` after the fall of ``rst_n``, where only ``rsp_valid`` is
forced.

Miss requests and fills (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ===================================================================
Port                         Dir   Meaning
============================ ===== ===================================================================
``miss_valid``               out   A request to the L2 TLB. Forced low while ``rst_n`` is 0.
``miss_ready``               in    The L2 TLB takes the request.
``miss_vpn[35:0]``           out   4 KB virtual page number (VA[47:12]).
``miss_asid[6:0]``           out   Address-space ID.
``fill_valid``               in    A fill is offered.
``fill_ready``               out   The response takes the fill. Forced low while ``rst_n`` is 0.
``fill_vpn[35:0]``           in    The 4 KB page that was requested.
``fill_asid[6:0]``           in    The ASID that was requested.
``fill_size[1:0]``           in    Size of the page found: 0 is 4 KB, 1 is 64 KB, 2 and 3 are 2 MB.
``fill_ppn[27:0]``           in    Physical page number in 4 KB units. Bits below the page size are
                                   ignored.
``fill_perm[3:0]``           in    Permissions: bit 0 read, bit 1 write, bit 2 execute, bit 3 user.
``fill_attr[2:0]``           in    Attribute bits, returned with each hit.
============================ ===== ===================================================================

Rules for the L2 TLB side:

- Every miss request is answered by exactly one fill that carries the same ``fill_vpn`` and
  ``fill_asid``. Fills may come in any order and at any time after their request.
- A main reset (``rst_n`` low) cancels every request that this TLB has outstanding at the L2 TLB,
  including answers that are waiting to be offered. ``rst_n`` is released only after the L2 TLB has
  confirmed that none remain. A fill offered after the release therefore always answers a request made
  after it.

APB and configuration (north edge, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ===================================================================
Port                         Dir   Meaning
============================ ===== ===================================================================
``pclk``                     in    APB clock, 100 MHz, asynchronous to ``clk``. It may stop while no
                                   access is in progress. After it starts again, ``apb_psel`` is low
                                   at its first two rising edges.
``preset_n``                 in    APB reset, active low, asynchronous assertion, held low for at
                                   least two rising edges of ``pclk``.
``apb_paddr[11:0]``          in    Byte address. Bits 1:0 are ignored.
``apb_psel``                 in    APB select.
``apb_penable``              in    APB access phase; not read, since an access starts on ``apb_psel``.
``apb_pwrite``               in    Write access.
``apb_pwdata[31:0]``         in    Write data.
``apb_prdata[31:0]``         out   Read data, valid while ``apb_pready`` is 1 on a read.
``apb_pready``               out   The access completes. Forced low while ``preset_n`` is 0.
``apb_pslverr``              out   The access failed because the main domain is in reset.
============================ ===== ===================================================================

Clock, reset and scan (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ===================================================================
Port                         Dir   Meaning
============================ ===== ===================================================================
``clk``                      in    Main clock, 1.125 GHz.
``rst_n``                    in    Main reset, active low, asynchronous assertion, held low for at
                                   least three rising edges of ``clk``.
``scan_en``                  in    Scan shift enable. 0 in functional operation.
``scan_in[19:0]``            in    Scan chain inputs.
``scan_out[19:0]``           out   Scan chain outputs.
============================ ===== ===================================================================

Chains 0 to 7 are the top's own on ``clk``, chain 8 is the top's own on ``pclk``, chains 9 to 16 are
those of u_bank0 to u_bank3 (two each, in order), and chains 17 to 19 those of u_resp.

Registers
---------

Registers are 32 bits wide. Reads of unmapped addresses return 0 and writes to them are ignored,
without an error. The keys and enables are held in the main clock domain, so an access waits for the
main domain to acknowledge it (three ``pclk`` cycles of wait states at the rated clocks, four when an
access follows the previous one with ``apb_psel`` held).

========= ============= ===== =========== ==========================================================
Address   Name          Type  Reset       Fields
========= ============= ===== =========== ==========================================================
0x000     ID            RO    0x544C2008  [7:0] ways (8), [15:8] sets per way (32), [31:16] 0x544C.
0x004     SIZE_EN       RW    0x7         [0] 4 KB pages, reads 1, writes ignored. [1] 64 KB pages.
                                          [2] 2 MB pages. A write also invalidates every entry.
0x008     HASH_KEY0     RW    0x0         [31:0] hash key bits 31 to 0. A write also invalidates
                                          every entry.
0x00C     HASH_KEY1     RW    0x0         [7:0] hash key bits 39 to 32. A write also invalidates
                                          every entry.
0x010     INVALIDATE    WO    (reads 0)   [0] invalidate every entry. [1] invalidate entries of the
                                          ASID in [14:8]. Bit 0 wins if both are set.
0x014     ERR_INJECT    WO    (reads 0)   [0] arm an inversion of the tag parity of a fill (the
                                          specification, Parity errors).
========= ============= ===== =========== ==========================================================

An access while the main domain is in reset completes with ``apb_pslverr`` 1 and has no effect; a read
then returns 0. ``ID`` reads ``WAYS`` in bits 7:0, so a build with fewer ways reads a different value.

Where requests meet
-------------------

Two ports hitting one entry
    Every port reads its own copy of the TLB, so four ports hitting the same entry in one cycle all
    return it. Their four age updates name the same entry and leave it youngest once.

A fill and a lookup on one set
    The fill is written at the fill slot's B2 edge, in the cycle where the slot's own lookup would have
    read. A wave accepted before the slot sees the old contents in every copy, and a wave accepted after
    the slot sees the new contents.

An invalidate against a fill in flight
    A fill whose ASID matches an invalidate (or any fill, for invalidate all) that reaches the response
    and banks at or before the fill's write edge is cancelled: its slot still passes, and the victim
    entry is written invalid. A fill that an invalidate matches after its write edge is not cancelled
    but takes no more merges. A waiting queue entry that matches is marked dead; its fill is dropped
    when it returns.

An invalidate against a waiting miss
    A queue entry that matches and has not been sent is removed. One that has been sent is marked dead
    and stays until its fill returns, which is then dropped.

A miss merged into a covered or dead entry
    A miss on a page that has a queue entry in any state (live, covered or dead), and a miss that the
    installed page of the fill in flight covers, is not queued again. The lane still reports a miss, so
    the requester retries later.

A many-page wave against a fill slot
    The return of a wave's remaining lanes takes F1 ahead of a fill slot. The fill slot takes the next
    free F1 slot.

An APB access while the main domain is in reset
    It completes with ``apb_pslverr``, has no effect and reads 0. An access that is waiting for the main
    domain when that domain enters reset completes the same way.

A multi-hit
    If several ways of one lookup hit, the lowest way wins. A page is held twice only when a fill at a
    larger size covers it while it is resident at a smaller size (its mapping changed without an
    invalidate), or when its lookup missed on a parity error in another way and it was filled again.
    An invalidate of its ASID clears both copies.

A miss with the queue full
    The lane reports a miss and the page is not queued.

Two misses on one page in one pass
    Cannot happen: the four ports of a pass carry four different 4 KB pages.

Partition ports
---------------

Both partitions have ``clk``, ``rst_n`` (the synchronized main reset, an ordinary timed input),
``scan_en``, ``scan_in`` and ``scan_out``.

tlb_bank
~~~~~~~~

============================ ===== ===================================================================
Port                         Dir   Meaning
============================ ===== ===================================================================
``scan_in[1:0]``             in    Scan chain inputs.
``scan_out[1:0]``            out   Scan chain outputs.
``lkp_valid``                in    A lookup for this port (B1 input).
``lkp_slot``                 in    The fill slot marker. Never 1 together with ``lkp_valid``.
``lkp_vpn[35:0]``            in    4 KB page number of the lookup.
``lkp_asid[6:0]``            in    ASID of the lookup.
``res_valid``                out   A lookup result (B3 output register).
``res_slot``                 out   The fill slot marker, returned two cycles after ``lkp_slot``.
``res_hit``                  out   The lookup hit.
``res_perr``                 out   A tag parity error was found; ``res_hit`` is then 0.
``res_data[36:0]``           out   On a hit: [27:0] installed physical page number, [31:28]
                                   permissions, [34:32] attributes, [36:35] page size. On a miss:
                                   [35:0] the looked-up page number.
``res_way[2:0]``             out   The hitting way, or the lowest way with a parity error.
``res_set[4:0]``             out   The set of that way.
``bfill_valid``              in    One-cycle pulse: load the fill register.
``bfill_install``            in    1 installs the entry, 0 writes it invalid.
``bfill_way[2:0]``           in    Victim way.
``bfill_set[4:0]``           in    Victim set.
``bfill_asid[6:0]``          in    ASID of the new entry.
``bfill_tag[38:0]``          in    Tag word: [35:0] page number at the installed size (bits below it
                                   0), [37:36] size, [38] parity.
``bfill_data[34:0]``         in    Data word: [27:0] physical page number, [31:28] permissions,
                                   [34:32] attributes.
``cfg_key[39:0]``            in    Hash key.
``cfg_size_en[2:0]``         in    Page-size enables (bit 0 is always 1).
``cfg_inv_all``              in    One-cycle pulse: invalidate every entry.
``cfg_inv_asid_valid``       in    One-cycle pulse: invalidate the entries of ``cfg_inv_asid``.
``cfg_inv_asid[6:0]``        in    ASID to invalidate.
============================ ===== ===================================================================

tlb_resp
~~~~~~~~

============================ ===== ===================================================================
Port                         Dir   Meaning
============================ ===== ===================================================================
``rst_n_async``              in    The raw main reset, used only to force ``rsp_valid``,
                                   ``miss_valid`` and ``fill_ready`` low.
``scan_in[2:0]``             in    Scan chain inputs.
``scan_out[2:0]``            out   Scan chain outputs.
``resN_*`` (N = 0 to 3)      in    The result ports of u_bankN, as listed for tlb_bank.
``sb_valid``                 in    A pass of a wave reaches R1 (side-band, last station).
``sb_last``                  in    The pass is the wave's last.
``sb_write``                 in    The wave's write flag.
``sb_tag[5:0]``              in    The wave's tag.
``sb_asid[6:0]``             in    The wave's ASID.
``sb_lane_valid[31:0]``      in    Lane i is served in this pass.
``sb_lane_port[63:0]``       in    Lookup port of lane i in bits 2i+1 to 2i.
``sb_lane_offset[671:0]``    in    VA[20:0] of lane i in bits 21i+20 to 21i.
``rsp_*``                    out   As at the top.
``miss_*``, ``fill_*``       both  As at the top.
``bfill_*``                  out   The fill broadcast, as listed for tlb_bank.
``slot_req``                 out   One-cycle pulse: the front end must make a fill slot.
``cfg_key``, ``cfg_size_en`` in    As for tlb_bank.
``cfg_inv_*``                in    As for tlb_bank.
``cfg_perr_inject``          in    One-cycle pulse: arm the parity inversion of ERR_INJECT.
============================ ===== ===================================================================
